# timing summary of a stage at both corners, written to REPORTS_DIR/STAGE_timing.rpt
proc sra_stage_report { stage } {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  file delete $report

  set lines {}
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-5s %-5s worst %8.1f total %10.1f" [$scene name] $check $worst $total]
    }
  }
  tee -file $report -append [list puts [join $lines \n]]

  foreach scene [sta::scenes] {
    tee -file $report -append [list report_clock_latency -scenes [$scene name] -digits 1]
    tee -file $report -append [list report_clock_skew -setup -scenes [$scene name] -digits 1]
    tee -file $report -append [list report_clock_skew -hold -scenes [$scene name] -digits 1]
  }

  # macro clock pins against the registers' mean latency, as the constraints measure it
  if { [info commands mean_clock_arrival] eq "" } {
    source /opt/signoff/sdc.tcl
  }
  set ::clock_tree_built 1
  set block [ord::get_db_block]
  foreach scene [sta::scenes] {
    set lines [list [format "%s mean register latency of clk %.1f" [$scene name] [mean_clock_arrival clk [$scene name]]]]
    foreach inst [$block getInsts] {
      if { [$inst isBlock] } {
        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
        with_output_to_variable text [list report_arrival -scene [$scene name] -digits 1 $pin]
        if { ![regexp {\(clk \^\) r (\S+)} $text -> rise] } {
          utl::error FLW 80 "no rising clock arrival at $pin"
        }
        lappend lines "[$scene name] macro clock [$inst getName] $rise"
      }
    }
    tee -file $report -append [list puts [join $lines \n]]
  }

  foreach {scene side} {slow max fast min slow min} {
    tee -file $report -append [list report_checks -scenes $scene -path_delay $side -group_path_count 3 \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  }
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append {report_design_area}

  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] } {
      dict incr counts macros
    } elseif { [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master] } {
      dict incr counts physical
    } else {
      dict incr counts cells
      if { [string match hold* [$inst getName]] } {
        dict incr counts hold_buffers
      }
      if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } {
        dict incr counts clock_buffers
      }
    }
  }
  tee -file $report -append [list puts "counts $counts"]
}
