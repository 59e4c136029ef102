source [file join [file dirname [info script]] .. flow settings.tcl]
# Figures of one layout for the ECO's before-and-after table: hold and setup
# where the ECO joins release-1, clock arrival at the leaves around it, the
# port registers' window about their mean arrival, and leakage at TT 25 C.
# Run once on release-1 and once on the ECO, each with its own parasitics.
load_design $::env(IN) {slow fast typ}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc emit {args} {
  puts $::out [join $args \t]
  puts "eco_report: [join $args { }]"
}

proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "eco_report: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc worst {delay corner pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ENDPOINTS BESIDE THE ECO
# The res_tdata bits that take the number, and the scan input that the
# ECO reconnects; the new flops themselves exist only after it.
set data_d {}
foreach cell [get_cells u_report.res_tdata*] {
  if {[regexp {\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 48} {
    lappend data_d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
set chain_si [get_pins -of_objects [get_cells {u_report.res_tdata?54?$_DFFE_PP_}] -filter "lib_pin_name == SI"]
set number_pins [get_pins -quiet -of_objects [get_cells -quiet u_report.record_number*] -filter "lib_pin_name == D || lib_pin_name == SI"]
if {[llength $data_d] != 16 || [llength $chain_si] != 1} {
  error "eco_report: [llength $data_d] res_tdata\[63:48\] D pins and [llength $chain_si] reconnected SI pins"
}

foreach corner {slow fast} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0] slack]
  emit design $corner setup [format %.1f $setup] hold [format %.1f $hold]
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -scenes $corner -to $data_d -group_path_count 1]
    emit res_tdata_63_48_D $corner $kind [format %.1f [get_property [lindex $paths 0] slack]]
    set paths [find_timing_paths -path_delay $delay -scenes $corner -to $chain_si -group_path_count 1]
    emit res_tdata_54_SI $corner $kind [format %.1f [get_property [lindex $paths 0] slack]]
    if {[llength $number_pins]} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -to $number_pins -group_path_count 1]
      emit record_number_D_SI $corner $kind [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
}

# LEAVES AROUND THE ECO
# Every leaf on the parent net of the leaf that clocks most of
# res_tdata[63:48], the ECO's own leaf among them once it exists.
set parent [$block findNet clknet_4_13__f_clk]
if {$parent eq "NULL"} {
  error "eco_report: no net clknet_4_13__f_clk"
}
foreach iterm [$parent getITerms] {
  if {![$iterm isInputSignal]} continue
  set leaf [[[$iterm getInst] findITerm Y] getNet]
  set sinks [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"]
  foreach corner {slow fast} {
    set values [lsort -real [lmap pin $sinks { arrival $pin $corner }]]
    emit leaf [$leaf getName] $corner sinks [llength $values] min [format %.1f [lindex $values 0]] max [format %.1f [lindex $values end]]
  }
}

# PORT-REGISTER WINDOW
# Registers that a data port reaches or that reach one, about their mean
# arrival; the new counter is one, since res_tready feeds it.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|scan_en|scan_in.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_out}]
set port_registers {}
foreach path [find_timing_paths -from [get_ports $data_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to [get_ports $data_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set clock_pins {}
foreach name [lsort -unique $port_registers] {
  set cell [get_cells $name]
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $pin] == 1 && [get_property $cell ref_name] ne $macro_master} {
    lappend clock_pins $pin
  }
}
foreach corner {slow fast} {
  set values [lmap pin $clock_pins { arrival $pin $corner }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  emit port_registers $corner count [llength $values] mean [format %.1f $mean] window [format %.1f $spread]
}

# LEAKAGE AT TT 25 C
set json [file rootname $::env(OUT)].power.json
report_power -corner typ -format json -digits 5 > $json
set file [open $json]
set text [read $file]
close $file
foreach group {Total Macro} {
  if {![regexp "\"$group\":\\s*\\{\[^\\}\]*\"leakage\":\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    error "eco_report: no $group leakage in the power report"
  }
  set leakage($group) $value
}
emit leakage typ total_uW [format %.2f [expr {$leakage(Total) * 1e6}]] cells_uW [format %.2f [expr {($leakage(Total) - $leakage(Macro)) * 1e6}]]
close $out
