name,figure,value
gci_chip,bench_bin_cycles,326.33
gci_chip,bench_search_end_ns,323597
gci_chip,bench_search_start_ns,247039
gci_chip,cell_area_um2,916426
gci_chip,core_area_um2,3.78999e+06
gci_chip,die_area_um2,7.11289e+06
gci_chip,excepted_endpoints,618
gci_chip,exceptions,19
gci_chip,hold_slack_ns,0.049086
gci_chip,max_delays_ns,9.775
gci_chip,period_ns,9.775
gci_chip,power_mw,61.5216
gci_chip,search_cycles_192_bins,62655.4
gci_chip,setup_slack_ns,0.125135
gci_chip,synth_cells,34000
gci_chip,timed_endpoints,57607
gci_chip,wire_length_um,3.11333e+06
gci_chip_eco,bench_bin_cycles,326.33
gci_chip_eco,bench_search_end_ns,323597
gci_chip_eco,bench_search_start_ns,247039
gci_chip_eco,cell_area_um2,926282
gci_chip_eco,core_area_um2,3.8039e+06
gci_chip_eco,die_area_um2,7.13424e+06
gci_chip_eco,excepted_endpoints,618
gci_chip_eco,exceptions,19
gci_chip_eco,hold_slack_ns,0.050362
gci_chip_eco,max_delays_ns,9.775
gci_chip_eco,period_ns,9.775
gci_chip_eco,power_mw,67.2256
gci_chip_eco,search_cycles_192_bins,62655.4
gci_chip_eco,setup_slack_ns,0.221921
gci_chip_eco,synth_cells,34109
gci_chip_eco,timed_endpoints,57748
gci_chip_eco,wire_length_um,3.15432e+06
