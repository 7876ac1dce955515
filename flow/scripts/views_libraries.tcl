# Liberty files of one corner, as the sign-off configuration lists them

# The platform holds two SIMPLE_RVT_FF files, so each file is named by its
# date rather than found by a pattern.
#
# The kit's ICG has a condition on its falling CLK to GCLK arc that a gate
# held open does not meet, so OpenSTA passes no rising edge through it, and
# with scan_en at 1 in shift every gated register is unclocked. The SEQ
# files are therefore read from copies in the folder given, without that
# condition, as the sign-off tool reads them.
proc views_corner_libraries {platform corner folder} {
    set files {}
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach vt {RVT LVT} {
            set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib
            set found [glob -nocomplain $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz]
            if {[llength $found] != 1} {
                error "views: [llength $found] files for $name in $platform/lib/NLDM"
            }
            set file [lindex $found 0]
            if {$family eq "SEQ"} {
                set handle [open $file]
                set text [read $handle]
                close $handle
                set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
                if {[regsub -all $pattern $text {\1} text] == 0} {
                    error "views: no ICG arc condition in $file"
                }
                file mkdir $folder
                set file $folder/$name
                set handle [open $file w]
                puts -nonewline $handle $text
                close $handle
            }
            lappend files $file
        }
    }

    # The SRAMs have a typical view only, which serves every corner.
    foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    return $files
}

# A generated file gets one header line, so that two builds from the same
# database stay equal.
proc views_add_header {path header} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle $header
    puts -nonewline $handle $text
    close $handle
}
