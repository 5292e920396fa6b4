# One clock gate under case analysis

foreach name {LIB_FILE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "one-gate: $name is not set"
    exit 1
  }
}
set here [file dirname [file normalize [info script]]]
file mkdir $::env(OUT)

# Give an arrival in ps, or none where no edge arrives
proc arrival {value} {
  if {[string is double -strict $value] && abs($value) < 1e9} {
    return [format "%.1f ps" $value]
  }
  return none
}

# Find each name as a pin where it has a slash, or else as a port
proc objects {names} {
  set found {}
  foreach name $names {
    lappend found {*}[expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  }
  return $found
}

# Time the gated register under one set of case values and report whether its clock pin gets a rising edge
proc variant {label commands} {
  create_clock -name clk -period 10000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports {d scan_in}]
  set_output_delay 0 -clock clk [get_ports q]
  foreach {value names} $commands {
    set_case_analysis $value [objects $names]
  }

  # Update the timing first, because sta 3.1 crashes on an arrival that is read before it
  report_checks > /dev/null
  set clocked 0
  foreach pin [all_registers -clock_pins] {
    if {[arrival [get_property $pin arrival_max_rise]] ne "none"} {
      incr clocked
    }
  }
  set rise [arrival [get_property [get_pins u_reg/CLK] arrival_max_rise]]
  set fall [arrival [get_property [get_pins u_reg/CLK] arrival_max_fall]]
  puts [format "one-gate: %-52s %d of %d registers clocked (u_reg/CLK rise %s, fall %s)" "$label:" $clocked \
    [llength [all_registers -clock_pins]] $rise $fall]

  # List the gate's CLK to GCLK arcs that the case values disable
  sta::redirect_string_begin
  report_disabled_edges
  set disabled {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^u_icg CLK GCLK (when: (\S+) )?constant(.*)$} $line match when condition reason]} {
      set arc [expr {$when eq "" ? "unconditional" : "when $condition"}]
      lappend disabled [string trim "$arc [regsub {^\s*(\S.*)$} $reason {(\1)}]"]
    }
  }
  puts "one-gate:   CLK to GCLK arcs disabled: [expr {[llength $disabled] ? [join $disabled {, }] : "none"}]"

  foreach {value names} $commands {
    unset_case_analysis [objects $names]
  }
  delete_clock [all_clocks]
}

# Read the kit's gate and flip-flop
read_liberty $::env(LIB_FILE)
read_verilog $here/one_gate.v
link_design one_gate

# Run the variants of the kit's cell
variant "no case analysis" {}
variant "scan_en at 1 on the port, as in release 1.0" {1 scan_en}
variant "scan_en at 0 on the port, as in func" {0 scan_en}
variant "enable at 1 on the port" {1 enable}
variant "enable and scan_en at 0 on the ports" {0 {enable scan_en}}
variant "1 on u_icg/SE only" {1 u_icg/SE}
variant "1 on u_reg/SE only" {1 u_reg/SE}

# Copy the gate without its two conditional CLK to GCLK arcs
# Each is a falling arc with a when condition. Without them the cell keeps only its unconditional arc,
# which carries both edges.
set channel [open $::env(LIB_FILE)]
set text [read $channel]
close $channel
set start [string first "cell (ICGx1_ASAP7_75t_R)" $text]
set end [string first "\n  cell (" $text [expr {$start + 1}]]
set cell [string range $text $start [expr {$end - 1}]]
set header [string range $text 0 [expr {[string first "\n  cell (" $text] - 1}]]
set arcs [regexp -all -indices -inline {timing \(\) \{[^{}]*combinational_fall[^{}]*\{[^{}]*\}[^{}]*\{[^{}]*\}[^{}]*\}} $cell]
if {[llength $arcs] != 2} {
  puts "one-gate: found [llength $arcs] conditional falling arcs in ICGx1_ASAP7_75t_R, not 2"
  exit 1
}
foreach range [lreverse $arcs] {
  set cell [string replace $cell {*}$range]
}
regsub {library \(\s*[^)]*\)} $header {library (one_gate_unconditional)} header
set path [file join $::env(OUT) unconditional_icg.lib]
set channel [open $path w]
puts $channel "$header\n  [string map {ICGx1_ASAP7_75t_R ICGx1_unconditional} $cell]\n}"
close $channel

# Link a copy of the netlist to the changed gate
set channel [open $here/one_gate.v]
set netlist [string map {"module one_gate " "module one_gate_unconditional " ICGx1_ASAP7_75t_R ICGx1_unconditional} \
  [read $channel]]
close $channel
set channel [open [file join $::env(OUT) one_gate_unconditional.v] w]
puts $channel $netlist
close $channel
read_liberty $path
read_verilog [file join $::env(OUT) one_gate_unconditional.v]
link_design one_gate_unconditional
variant "scan_en at 1, gate without its conditional arcs" {1 scan_en}
