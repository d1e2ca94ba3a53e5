# TIMING OF THE TOP
# The flat session's set-up, with the partitions either flat or as their Liberty views (FLAT_INSTANCES empty).
proc report_to {file args} {
  sta::redirect_file_begin $file
  report_checks {*}$args
  sta::redirect_file_end
}

set out $::env(READBACK_OUT)
if {$::env(READBACK_KIND) eq "timing"} {
  source $::env(READBACK_FLAT_SCRIPT)

  # ENDPOINT SLACKS
  report_to $out/setup_end.rpt -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
  report_to $out/hold_end.rpt -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end

  # PATHS INTO THE PARTITIONS
  set partition_inputs {}
  foreach instance $::env(READBACK_PARTITIONS) {
    lappend partition_inputs {*}[get_pins $instance/* -filter "direction == input"]
  }
  puts "READBACK partition_inputs [llength $partition_inputs]"
  report_to $out/setup_in.rpt -path_delay max -through $partition_inputs -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  report_to $out/hold_in.rpt -path_delay min -through $partition_inputs -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  report_to $out/setup_in_worst.rpt -path_delay max -through $partition_inputs -digits 1
  report_to $out/hold_in_worst.rpt -path_delay min -through $partition_inputs -digits 1

  # PORT PATHS
  # The worst path from and to each port group, to set against the top's own Liberty view.
  foreach {group pattern} {vi vi* vo vo* axi m_axi_* reg reg_*} {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    foreach {side label} {max setup min hold} {
      if {[llength $inputs]} {
        report_to $out/port_${group}_in_$label.rpt -path_delay $side -from $inputs -digits 2
      }
    }
    if {[llength $outputs]} {
      report_to $out/port_${group}_out_setup.rpt -path_delay max -to $outputs -digits 2
    }
  }
} else {
  # LIBERTY VIEW OF THE TOP
  # The view alone, instantiated once in a wrapper with ideal clocks, zero port delays and the SDC's load.
  read_liberty $::env(READBACK_LIB)
  read_verilog $::env(READBACK_WRAPPER)
  link_design $::env(READBACK_WRAPPER_TOP)

  # ARCS BY PIN
  set arcs {}
  foreach edge [join [get_timing_edges -of_objects [get_cells u_view]]] {
    dict incr arcs [get_full_name [get_property $edge from_pin]]
    dict incr arcs [get_full_name [get_property $edge to_pin]]
  }
  foreach pin [get_pins u_view/*] {
    set count [expr {[dict exists $arcs [get_full_name $pin]] ? [dict get $arcs [get_full_name $pin]] : 0}]
    puts "READBACK arcs [get_property $pin lib_pin_name] [get_property $pin direction] $count"
  }

  create_clock -name clk_pix -period 909 [get_ports clk_pix]
  create_clock -name clk_fab -period 1250 [get_ports clk_fab]
  create_clock -name clk_reg -period 20000 [get_ports clk_reg]
  # The view's clock-tree arcs give its insertion delay to propagated clocks only.
  set_propagated_clock [all_clocks]
  set_input_transition 20 [all_inputs]
  set_load 5 [all_outputs]
  foreach {clock pattern} {clk_pix vi* clk_pix vo* clk_fab m_axi_* clk_reg reg_*} {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock $outputs
    }
  }
  foreach {group pattern} {vi vi* vo vo* axi m_axi_* reg reg_*} {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      report_to $out/view_${group}_in_setup.rpt -path_delay max -from $inputs -group_path_count 10000 \
        -endpoint_path_count 1 -format end
      report_to $out/view_${group}_in_hold.rpt -path_delay min -from $inputs -group_path_count 10000 \
        -endpoint_path_count 1 -format end
    }
    if {[llength $outputs]} {
      report_to $out/view_${group}_out_setup.rpt -path_delay max -to $outputs -group_path_count 10000 \
        -endpoint_path_count 1 -format end
    }
  }
}
puts "READBACK done"
