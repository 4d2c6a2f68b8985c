set lefdir $::env(FLOW_HOME)/platforms/asap7/lef
set out $::env(IR_DIR)

# views
read_lef $lefdir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lefdir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lefdir/fakeram7_128x64.lef
read_lef $lefdir/fakeram_256x128.lef

# grid resistance
# no Liberty is read, because with it the solver adds its own default-activity power of every cell
# with a model to the power set below. The units of setRC.tcl are therefore set by hand, and only
# its layer and via lines are applied, as set_wire_rc refuses to run without Liberty units.
set_cmd_units -resistance kOhm -distance um
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[string match "set_layer_rc *" $line]} {
    eval $line
  }
}
close $rc
# the platform leaves M8 and M9 without resistance, so they take the per-length values of its
# extraction rules at the layers' minimum width
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M5 M6 M7 M8 M9 V1 V8} {
  puts [format "ir_drop: sheet %s %.4f ohm" $name [[$tech findLayer $name] getResistance]]
}

read_def $::env(DEF_FILE)

# load: 1.25 times full load, macros at their full-access estimates
set scale 1.25
set macro_power [dict create fakeram7_128x64 2.5e-3 fakeram_256x128 5.0e-3]

# the power file may or may not escape the brackets of generated names
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set listed [dict create]
set file [open $::env(POWER_FILE)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {$number == 1 && [string match -nocase "inst*" $line]} {
    continue
  }
  set fields [split [string trimright $line] \t]
  set name [string map {\\ {}} [lindex $fields 0]]
  set power [lindex $fields 1]
  if {[llength $fields] != 2 || ![string is double -strict $power] || $power < 0} {
    error "ir_drop: line $number of $::env(POWER_FILE) is not an instance and a power: $line"
  }
  if {![dict exists $instances $name]} {
    error "ir_drop: $name of $::env(POWER_FILE) is not in the design"
  }
  dict set listed $name $power
}
close $file

set cell_total 0.0
set macro_total 0.0
set cells 0
set macros 0
set missing {}
dict for {name inst} $instances {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $macro_power [$master getName]]} {
      error "ir_drop: no power estimate for macro [$master getName]"
    }
    set power [expr {$scale * [dict get $macro_power [$master getName]]}]
    set macro_total [expr {$macro_total + $power}]
    incr macros
  } elseif {[dict exists $listed $name]} {
    set power [expr {$scale * [dict get $listed $name]}]
    set cell_total [expr {$cell_total + $power}]
    incr cells
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend missing $name
        break
      }
    }
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {[llength $missing] > 0} {
  error "ir_drop: [llength $missing] cells with signal pins have no power, [lrange $missing 0 4] ..."
}
puts [format "ir_drop: load %d cells %.6e W, %d macros %.6e W, total %.6e W" \
  $cells $cell_total $macros $macro_total [expr {$cell_total + $macro_total}]]

# both rails
set supply $::env(SUPPLY_VOLTAGE)
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/${net}_voltage.csv \
    -error_file $out/${net}_unconnected.rpt
}

# maps of the M1 rails, where the cells connect
proc save_map {net file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  save_image -width 1000 $file
  puts "ir_drop: map $net $file"
}
gui::show "save_map VDD $out/sra_ir_vdd.png; save_map VSS $out/sra_ir_vss.png" false
