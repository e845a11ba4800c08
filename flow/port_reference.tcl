# PORT REFERENCES OF EACH CORNER
# The constraints count the port delays of a clock from the clock arrival at one register, the one nearest the
# registers' mean arrival (at_mean_arrival). In a session with the slow and the fast corner loaded, as the flow's
# are, that is one register for both corners; sign-off times each corner in a session of its own and takes the register
# nearest that corner's mean. On the run of 4f291d0 the two registers' late clock arrivals at SS lay 8.4 ps apart, and
# sign-off found -3.3 ps of setup on 16 paths from mem_wdata_ready into mem_wdata_data, whose cells were all SLVT
# already, where the flow's stages had seen +5.1 ps (runs/full_run_4f291d0.rst). use_port_references gives every port
# delay of the constraints the register that sign-off takes at the named corner. The timer keeps one reference register
# per port and clock edge, so a session holds one corner's: the flow's sessions that repair take the slow corner's,
# where the difference cost setup, once their parasitics are loaded. Changing it back and forth within one session is
# not done: in a trial ECO the timer read -4824.4 ps of setup after the fast corner's register had been given and the
# slow corner's given back. On the final database of 4f291d0, paths from input ports had at least 13.6 ps of hold
# slack at FF with the fast corner's register. The port delay lines are read from the constraints file; any other use
# of a variable that at_mean_arrival sets fails. The delays are given again with -add_delay, which changes the
# reference in place: an input delay with a reference register must not be removed (the constraints' own note on
# OpenSTA).

proc corner_reference_register {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "no mean clock arrival of $clock at corner $corner"
    }
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name $corner]} {
            lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
                [sta::get_full_name $pin] $pin]
        }
    }
    if {![llength $ranked]} {
        error "no register of $clock to take as its port reference"
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc use_port_references {corner {sdc constraints/func.sdc}} {
    set handle [open $sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set references [dict create]
    set given 0
    foreach line $lines {
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            set pin [corner_reference_register $clock $corner]
            dict set references $variable [list $clock $pin]
            puts [format "port reference of %s for corner %s: %s" $clock $corner [sta::get_full_name $pin]]
            continue
        }
        if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) (.*)$} $line -> kind variable rest]} {
            if {![dict exists $references $variable]} {
                error "port delay line of $sdc uses \$$variable, which no at_mean_arrival line sets before it: $line"
            }
            lassign [dict get $references $variable] clock pin
            eval [list set_${kind}_delay -clock $clock -reference_pin $pin -add_delay] $rest
            incr given
            continue
        }
        if {[regexp {\$(\w+)} $line -> variable] && [dict exists $references $variable]} {
            error "unparsed use of \$$variable in $sdc: $line"
        }
    }
    if {!$given} {
        error "no port delay line of $sdc takes a reference register"
    }
}
