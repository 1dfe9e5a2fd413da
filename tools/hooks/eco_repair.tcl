# laypnr's routed repair as for release 1.1, but with -hold_missed_only: the ends that meet the hold margin
# get no padding, so that a round started by the patch pads only the ends that the patch made miss. Without
# it one round padded 1,047 ends of the start design that meet hold narrowly, with 876 buffers.
repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $reports/4_repair_drc.rpt
