foreach file $::env(PORT_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
if {$::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
    report_parasitic_annotation
}
read_sdc $::env(PORT_SDC)

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# One line for each port, clock, check and port edge, in ps:
#   setup|hold PORT CLOCK rise|fall VALUE
#   output PORT CLOCK rise|fall VALUE
# setup and hold are what the port needs before and after the clock edge at the
# clock port, output the delay after its rising edge. With PORT_DERATED set,
# the lines come first as timed with the SDC's derates, prefixed 'derated'.
proc report_ports {prefix} {
    global clock_ports
    # INPUTS
    # Setup is the data delay from the port, less the capture clock's latency,
    # plus the register's setup time; hold is the latency less the data delay,
    # plus the hold time. Neither counts the clock uncertainty or the SDC's port
    # delays, which a timing model leaves to the top.
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach edge {rise fall} {
            set worst {}
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set clock [$path_end target_clk]
                if {$clock eq "NULL" || [$path_end is_unconstrained]} continue
                set path [$path_end path]
                set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                if {[$path_end min_max] eq "max"} {
                    set check setup
                    set value [expr {$delay - $latency + [$path_end margin]}]
                } else {
                    set check hold
                    set value [expr {$latency - $delay + [$path_end margin]}]
                }
                set key "$check $name [get_name $clock] $edge"
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                puts "$prefix$key [ps $value]"
            }
        }
    }

    # OUTPUTS
    # The latest arrival at the port after the launching clock's rising edge,
    # with the SDC's load on the port.
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach clock [all_clocks] {
            foreach edge {rise fall} {
                set latest {}
                foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay max \
                                      -group_path_count 100000 -endpoint_path_count 1] {
                    if {[$path_end is_unconstrained]} continue
                    set arrival [[$path_end path] arrival]
                    if {$latest eq "" || $arrival > $latest} {
                        set latest $arrival
                    }
                }
                if {$latest ne ""} {
                    puts "${prefix}output $name [get_name $clock] $edge [ps $latest]"
                }
            }
        }
    }
}

if {[info exists ::env(PORT_DERATED)]} {
    report_ports "derated "
}
unset_timing_derate
report_ports ""
