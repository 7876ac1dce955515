# Bad input for the model-against-block table: a copy of a model whose chain_drive[0] rise arc is moved
# Usage: tclsh flow/scripts/views_bad_model.tcl MODEL SHIFT_PS COPY

lassign $argv model shift copy
if {[llength $argv] != 3 || ![string is double -strict $shift]} {
    puts "views_bad_model: usage: tclsh views_bad_model.tcl MODEL SHIFT_PS COPY"
    exit 1
}
set handle [open $model]
set lines [split [read $handle] \n]
close $handle

set pin -1
set rise -1
set index 0
foreach line $lines {
    if {[string match {*pin("chain_drive\[0\]")*} $line]} {
        set pin $index
    } elseif {$pin >= 0 && $rise < 0 && [string match *cell_rise* $line]} {
        set rise $index
    } elseif {$rise >= 0 && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set shifted [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
        lset lines $index "$head[join $shifted ,]$tail"
        break
    }
    incr index
}
if {$rise < 0 || $index == [llength $lines]} {
    puts "views_bad_model: no cell_rise table of chain_drive\[0\] in $model"
    exit 1
}

set handle [open $copy w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "views_bad_model: chain_drive\[0\] cell_rise moved by $shift ps in $copy"
