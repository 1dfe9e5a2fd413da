set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out

# slow corner: LVT base, SLVT where timing needs it, macros last for the ps time unit
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the flow's dont-use list, less the clock gate that synthesis puts in itself
source flow/settings.tcl
set_dont_use [lsearch -all -inline -not -glob $dont_use_cells ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# registers as written, for the register-by-register proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_rtl -top $::env(TOP) $::env(RTL_FILES)
# the constraints leave out the path groups that would cost clock gates here
set synthesis 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the revision's ties and buffers stay as the RTL places them, open high ties included, so that a
# later revision is a change of metal alone; gatesyn would fold the constants and drop the open ties
set revision_cells [get_cells u_ring.u_revision.g_bit*]
if {[llength $revision_cells] != 12} {
  error "revision cells: [llength $revision_cells] found, 12 expected"
}
set_dont_touch $revision_cells

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
