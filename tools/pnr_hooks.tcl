# HOOKS OF THE LAYOUT TOOL
# The layout scripts keep to OpenROAD's commands. Where laypnr needs an option of its own to
# do what the OpenROAD command does, a hook procedure here gives it, and flow/settings.tcl
# gives the same procedures without options for any other tool. tools.mk hands this file to
# every layout script through PNR_HOOKS.

# Extra options of hold repair at a stage. laypnr's repair_timing -hold also pads ends that
# already meet the hold margin unless -hold_missed_only is given; OpenROAD's repairs only the
# ends under the margin. Every stage keeps the margin alone, and the ECO stage repairs on the
# extracted wires whatever the estimates of the earlier stages missed.
proc hook_hold_repair_options {stage} {
    return {-hold_missed_only}
}

# A layout script in a session of its own (the clock tree trim), at the caller's thread count:
# laypnr reads no start-up file with -no_init, takes -threads, and leaves with -exit.
proc hook_child_session {script log} {
    set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 1}]
    exec [info nameofexecutable] -no_init -threads $threads -exit $script >& $log
}
