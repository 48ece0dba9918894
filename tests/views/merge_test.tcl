# Test of the slew-indexed view merge (flow/common/timing_model.tcl)
#
# Two small models, as write_timing_model writes them at two input slews, are
# merged; the result must table each input check over both slews and hold
# the data inputs, and no clock, to the limit. Then a pair whose checks
# differ must be refused. Run with tclsh; exits 1 on any miss.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/timing_model.tcl

set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] view_merge_[pid]]
file mkdir $work
set failures 0
proc expect {what condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $what"
    } else {
        puts "FAIL: $what"
        incr ::failures
    }
}

proc model {path setup hold {with_bus_check 1}} {
    set channel [open $path w]
    puts $channel "library (m) {
  time_unit : \"1ps\";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1(\"1.0, 2.0\");
  }
  cell (blk) {
    pin(\"clk\") {
      direction : input;
      clock : true;
    }
    pin(\"d\") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : \"clk\";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values(\"$hold\");
        }
        fall_constraint(scalar) {
          values(\"$hold\");
        }
      }
      timing() {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values(\"$setup\");
        }
        fall_constraint(scalar) {
          values(\"$setup\");
        }
      }
    }
    bus(\"a\") {
      bus_type : a;
      direction : input;
    pin(\"a\[0\]\") {
      direction : input;"
    if {$with_bus_check} {
        puts $channel "      timing() {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values(\"$setup\");
        }
      }"
    }
    puts $channel "    }
    }
  }
}"
    close $channel
}

# Good pair
model $work/good.5 -80.0 110.0
model $work/good.320 15.0 17.0
merge_slew_models [list $work/good.5 $work/good.320] {5 320} 320 {clk} $work/good.lib
set channel [open $work/good.lib]
set text [read $channel]
close $channel
expect "slew template written" {[string match "*lu_table_template(input_slew)*constrained_pin_transition*" $text]}
expect "setup tabled over both slews" {[regexp {values\("-80.0, 15.0"\)} $text]}
expect "hold tabled over both slews" {[regexp {values\("110.0, 17.0"\)} $text]}
expect "no scalar check left" {![string match "*constraint(scalar)*" $text]}
expect "two data inputs held, the clock and the bus line not" {[regexp -all {max_transition : 320;} $text] == 2}
expect "the clock is not held" {![regexp {pin\("clk"\) \{\s*direction : input;\s*max_transition} $text]}

# Bad pair: the second model lacks the bus bit's check
model $work/bad.5 -80.0 110.0
model $work/bad.320 15.0 17.0 0
set refused [catch {merge_slew_models [list $work/bad.5 $work/bad.320] {5 320} 320 {clk} $work/bad.lib} message]
expect "models with different checks are refused ($message)" {$refused}

file delete -force $work
if {$failures > 0} {
    puts "view merge test: $failures failed"
    exit 1
}
puts "view merge test: all passed"
