name,figure,value
gci_chip,bench_bin_cycles,325.33
gci_chip,bench_search_end_ns,323362
gci_chip,bench_search_start_ns,247039
gci_chip,cell_area_um2,1.0001e+06
gci_chip,core_area_um2,3.90865e+06
gci_chip,die_area_um2,7.27381e+06
gci_chip,excepted_endpoints,654
gci_chip,exceptions,19
gci_chip,hold_slack_ns,0.011866
gci_chip,max_delays_ns,9.775
gci_chip,period_ns,9.775
gci_chip,power_mw,64.3539
gci_chip,search_cycles_192_bins,62463.4
gci_chip,setup_slack_ns,0.12119
gci_chip,synth_cells,39779
gci_chip,timed_endpoints,61495
gci_chip,wire_length_um,3.4299e+06
