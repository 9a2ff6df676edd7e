# Chip sign-off configuration of a release run
# Everything but the deck settings is in the shared part, which the configuration of the extra DRC rules includes too.

include = "signoff/gci_chip_base.toml"

# Decks
# The extra rule tables are left out, as a release run leaves them out above 10,000 cells. With them the deck ran
# for over two hours on this chip. signoff/gci_chip_extra_drc.toml runs them on their own (make drc-extra).
[decks]
extra_rules = false
