# The kit's DRC deck with its extra rule tables, for a run of the drc check on its own
# A release run leaves the extra tables out above 10,000 cells, so they are run once on a release's GDS with this
# configuration: make drc-extra, which runs the drc check alone into build/signoff_drc_extra.

name = "gci_chip"
include = "signoff/gci_chip_base.toml"

[decks]
extra_rules = true
