set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/4_pdn.odb

# a warning while reading the constraints means a name that matches nothing
with_output_to_variable sdc_log { read_sdc constraints/fde_engine.func.sdc }
puts -nonewline $sdc_log
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log line]} {
  error "constraints: $line"
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The revision field's ties and buffers are held from here on, since the repair inside timing-driven
# placement takes out the buffers that synthesis kept. A later revision is then a change of metal alone.
set block [ord::get_db_block]
set revision {}
foreach inst [$block getInsts] {
  if {[string first $revision_cells. [string map {\\ {}} [$inst getName]]] == 0} {
    lappend revision $inst
  }
}
if {[llength $revision] != 12} {
  error "revision: [llength $revision] cells under $revision_cells, 12 expected"
}
foreach inst $revision {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match TIE* [[$inst getMaster] getName]]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
}
puts "revision: [llength $revision] cells held"

global_placement -timing_driven -density 0.60

write_db $results/5_global_place.odb
