# Where the raw reset ports reach in the RTL, as Yosys reads it
package require json

set build [lindex $argv 0]
set rtl [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
if {$build eq ""} {
  puts "usage: tclsh checks/reset_domain.tcl BUILD_DIR \[RTL_DIR\]"
  exit 1
}

proc fail_run {message} {
  puts "FAIL: $message"
  puts "reset_domain: FAIL"
  exit 1
}

set reset_ports {core_rst_n fabric_rst_n}

# Allowed endpoints
# The first stage of a synchronizer is there to take an asynchronous edge on its data.
set synchronizer_stages {{sync_cell.sv first_stage}}
# A flop that the same reset clears asynchronously is also allowed, because it
# is held in reset whenever that edge reaches its inputs (the reset_sync flops).

# Elaborate
if {![info exists env(FLOW_HOME)]} {
  fail_run "FLOW_HOME is not set"
}
set sources [lsort [glob -nocomplain $rtl/*.sv]]
if {![llength $sources]} {
  fail_run "no RTL in $rtl"
}
file mkdir $build
set netlist $build/reset_domain.json
set log $build/reset_domain_yosys.log
file delete $netlist $log

# The clock gate and the macros are black boxes from their Liberty files.
set libraries $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set script [join [list \
  "read_liberty -lib $libraries/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libraries/fakeram_256x128.lib $libraries/fakeram7_256x32.lib $libraries/fakeram7_64x256.lib" \
  "read_slang -I $rtl --top lbist_ctrl $sources" \
  "hierarchy -top lbist_ctrl -purge_lib" \
  "proc" \
  "flatten" \
  "opt_clean" \
  "memory_collect" \
  "write_json $netlist"] "; "]
if {[catch {exec yosys -q -l $log -p $script 2>@1} message]} {
  if {[file exists $log]} {
    catch {exec grep -m 1 -i error $log} message
  }
  fail_run "yosys failed, see $log\n$message"
}

# Read the netlist
if {![file exists $netlist] || [file size $netlist] == 0} {
  fail_run "yosys wrote no netlist"
}
set channel [open $netlist]
if {[catch {json::json2dict [read $channel]} design]} {
  fail_run "$netlist is not readable JSON"
}
close $channel
if {![dict exists $design modules lbist_ctrl cells] || ![dict size [dict get $design modules lbist_ctrl cells]]} {
  fail_run "$netlist holds no cells of lbist_ctrl"
}
set top [dict get $design modules lbist_ctrl]
set ports [dict get $top ports]
foreach port $reset_ports {
  if {![dict exists $ports $port]} {
    fail_run "lbist_ctrl has no port $port"
  }
}

# Cell kinds
set comb_types {
  $not $pos $neg $and $or $xor $xnor $bwmux $bweqx
  $reduce_and $reduce_or $reduce_xor $reduce_xnor $reduce_bool $logic_not $logic_and $logic_or
  $shl $shr $sshl $sshr $shift $shiftx $lt $le $eq $ne $eqx $nex $ge $gt
  $add $sub $mul $div $mod $divfloor $modfloor $pow $mux $pmux $bmux $demux
}
set flop_types {$dff $dffe $sdff $sdffe $sdffce $adff $adffe $aldff $aldffe $dffsr $dffsre}
set async_pins {ARST AD ALOAD SET CLR}

# Loads of every bit
# Every input of a memory, macro or clock gate is an endpoint.
# Yosys numbers bits from 2, so 0 and 1 are constants.
dict for {name cell} [dict get $top cells] {
  set type [dict get $cell type]
  if {$type in $comb_types} {
    set kind($name) comb
  } elseif {$type in $flop_types} {
    set kind($name) flop
  } elseif {$type eq {$mem_v2} || [string match fakeram* $type] || [string match ICG* $type]} {
    set kind($name) endpoint
  } else {
    fail_run "$name is a $type, which the check does not know how to treat"
  }
  set label($name) [string map {$driver$ ""} $name]
  set source($name) ""
  if {[dict exists $cell attributes src]} {
    set source($name) [file tail [lindex [split [dict get $cell attributes src] :] 0]]
  }
  set outputs($name) {}
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] eq "output"} {
      lappend outputs($name) {*}$bits
      continue
    }
    foreach bit $bits {
      if {[string is integer -strict $bit] && $bit > 1} {
        lappend loads($bit) [list $name $pin]
      }
    }
  }
}

# Trace each reset
# A cleared flop changes at once, so its output is followed as well.
set failures 0
foreach reset $reset_ports {
  array unset via
  array unset hit
  array unset cleared
  set queue [dict get $ports $reset bits]
  foreach bit $queue {
    set via($bit) logic
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set bit [lindex $queue $index]
    if {![info exists loads($bit)]} {
      continue
    }
    foreach load $loads($bit) {
      lassign $load name pin
      if {$kind($name) eq "comb"} {
        set next $via($bit)
      } elseif {$kind($name) eq "flop" && $pin in $async_pins} {
        set cleared($name) 1
        set next $label($name)
      } else {
        if {![info exists hit($load)]} {
          set hit($load) $via($bit)
        }
        continue
      }
      foreach out $outputs($name) {
        if {![info exists via($out)]} {
          set via($out) $next
          lappend queue $out
        }
      }
    }
  }

  # Judge the endpoints
  set stages 0
  set lines {}
  foreach load [array names hit] {
    lassign $load name pin
    if {[info exists cleared($name)]} {
      continue
    }
    set stage [list $source($name) [lindex [split $label($name) .] end]]
    if {$kind($name) eq "flop" && $pin eq "D" && $stage in $synchronizer_stages} {
      incr stages
      continue
    }
    lappend lines "FAIL: $reset reaches $label($name) $pin through $hit($load)"
  }
  if {[llength $lines]} {
    puts [join [lsort $lines] \n]
  }
  incr failures [llength $lines]
  set reached 0
  dict for {port info} $ports {
    if {[dict get $info direction] ne "output"} {
      continue
    }
    foreach bit [dict get $info bits] {
      if {[info exists via($bit)]} {
        puts "FAIL: $reset reaches output $port through $via($bit)"
        incr failures
        incr reached
        break
      }
    }
  }
  set clears [array size cleared]
  if {$clears + $stages == 0} {
    puts "FAIL: $reset reaches no synchronizer"
    incr failures
  }
  puts "$reset clears $clears flops, reaches $stages synchronizer first stages and $reached outputs"
}

puts "reset_domain: $failures failing endpoints"
if {$failures} {
  puts "reset_domain: FAIL"
  exit 1
}
puts "reset_domain: PASS"
