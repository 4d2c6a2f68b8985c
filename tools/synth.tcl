set out build/synth
file mkdir $out

set_thread_count 4

# slow corner, LVT first, macros last
set libdir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $libdir/fakeram7_128x64.lib $libdir/fakeram_256x128.lib
read_liberty $libraries

# barred cells
# the layout swaps DFFHQN for SDFH after the floorplan, so no other flop may appear
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# registers keep their names, polarity and count
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources $argv
if {![llength $sources]} {
  set sources [lsort [glob rtl/*.sv]]
}
read_rtl -top sra $sources
read_sdc -read_dir /opt/signoff constraints/sra_func.sdc

# port delays count from the mean clock arrival at the registers, so the clock tree must give the input
# paths no extra time; a given latency stops gatesyn from crediting its own tree estimate to the ports
set_clock_latency 0 [all_clocks]

# Paths are built for 96% of the period. Built for all of it, the gain lanes' adders of one netlist
# came out 69 ps late after routing, while the estimate had met the clock.
set_layout_estimate -figures {aim 0.96}

synthesize -stages $out/stages
report_results > $out/sra.results.txt
report_estimate -path_count 4 > $out/sra.estimate.txt
report_cell_usage -flat > $out/sra.usage.txt
report_checks -path_count 10 -as_given > $out/sra.paths.txt

# cell counts
set total 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fakeram* $name]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFFHQN* $name]} {
    incr flops
  } elseif {[string match ICG* $name]} {
    incr gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    error "[get_full_name $cell] is a $name, which has no scan twin"
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "[get_full_name $cell] is a $name, of no known threshold flavour"
  }
  dict incr flavours $flavour
}
set slvt [expr {100.0 * [dict get $flavours SL] / $total}]

set report [open $out/sra.cells.txt w]
puts $report [format "%-16s %10d" cells $total]
puts $report [format "%-16s %10d" flops $flops]
puts $report [format "%-16s %10d" clock_gates $gates]
puts $report [format "%-16s %10d" macros $macros]
puts $report [format "%-16s %10.1f" cell_area_um2 $cell_area]
puts $report [format "%-16s %10.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %10.1f" lvt_percent [expr {100.0 * [dict get $flavours L] / $total}]]
puts $report [format "%-16s %10.1f" rvt_percent [expr {100.0 * [dict get $flavours R] / $total}]]
puts $report [format "%-16s %10.1f" slvt_percent $slvt]
close $report

# checks on the result
if {$macros != 20} {
  error "the netlist holds $macros SRAM macros, not 20"
}
if {![llength [get_pins -quiet u_csr_clock.u_icg/GCLK]]} {
  error "u_csr_clock.u_icg/GCLK, the source pin of csr_clk, is missing from the netlist"
}
if {$slvt > 25.0} {
  error "SLVT cells are [format %.1f $slvt]% of all, above the limit of 25%"
}

# a failed check leaves no new netlist behind
write_netlist $out/sra.v
write_reference -findings $out/sra.ref.findings $out/sra.ref.v

set listing [open $out/sra.liberty.txt w]
puts $listing [join $libraries \n]
close $listing
