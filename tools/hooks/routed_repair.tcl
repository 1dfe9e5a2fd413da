# laypnr repairs the routed block in rounds of resize, buffer, reroute and extraction, and undoes a round that loses
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $reports/9_eco_drc.rpt
