# ECO wire extraction

source [file join [file dirname [info script]] common.tcl]

if {[info exists ::env(THREAD_COUNT)] && $::env(THREAD_COUNT) ne ""} {
  set_thread_count $::env(THREAD_COUNT)
}

# Read the database without libraries
# The extraction rewrites the wires it reads (the router's patches are lost
# and wires at off-grid macro pins get diagonal steps), so this session
# never saves the database and the repair reads the SPEF in its own session.
set input $::env(ECO_INPUT)
set path $out_dir/$input.odb
if {![file exists $path]} {
  error "eco_extract: $path is missing"
}
read_db $path

# Set the cut resistances that sign-off extracts with
# The technology LEF gives 2 ohm for Via1 to Via4, a tenth of the kit's value.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $out_dir/${input}_nominal.spef
write_spef $nominal

# Write one SPEF a corner
# Sign-off times the slow corner with 12% more wire capacitance and the
# fast corner with 12% less, through the SPEF's capacitance unit.
set capacitance_scale {slow 1.12 fast 0.88}
set channel [open $nominal]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "eco_extract: $nominal has no capacitance unit of 1 PF"
}
dict for {corner scale} $capacitance_scale {
  set path $out_dir/${input}_$corner.spef
  set channel [open $path w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
  puts "eco_extract: wrote $path"
}
file delete $nominal

# Find the nets that the extraction leaves open
# A net is open when its resistors do not join all of its pins. A detailed
# route in a new session repairs spacing around the clock nets with a
# non-default rule and can leave pieces of them unjoined (seven clock
# trunk and branch nets on r13's database), which no router violation
# shows. The names go to a list that the next route session routes again.
proc find_root {node} {
  upvar parent parent
  while {[info exists parent($node)] && $parent($node) ne $node} {
    set node $parent($node)
  }
  return $node
}

set name_map [dict create]
set open_nets {}
set net ""
set section ""
foreach line [split $text \n] {
  if {[string match {\*D_NET *} $line]} {
    set net [lindex $line 1]
    if {[dict exists $name_map $net]} {
      set net [dict get $name_map $net]
    }
    set pins {}
    array unset parent
    set section ""
    continue
  }
  if {$net eq ""} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key value]} {
      dict set name_map $key $value
    }
    continue
  }
  switch -glob -- $line {
    {\*CONN*} { set section conn }
    {\*CAP*} { set section cap }
    {\*RES*} { set section res }
    {\*END*} {
      set roots {}
      foreach pin $pins {
        dict set roots [find_root $pin] 1
      }
      if {[dict size $roots] > 1} {
        lappend open_nets [string map {\\. .} $net]
      }
      set net ""
    }
    default {
      if {$section eq "conn" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
        lappend pins $pin
      } elseif {$section eq "res" && [llength $line] == 4} {
        set from [find_root [lindex $line 1]]
        set to [find_root [lindex $line 2]]
        if {$from ne $to} {
          set parent($from) $to
        }
      }
    }
  }
}
set channel [open $out_dir/${input}_opens.txt w]
foreach name $open_nets {
  puts $channel $name
}
close $channel
puts "eco_extract: [llength $open_nets] open nets[expr {[llength $open_nets] ? ": [join $open_nets {, }]" : ""}]"
