# ============================================================================
# setup.tcl : session setup of every flow stage
# ============================================================================

set_thread_count [expr {[info exists ::env(IPF_THREADS)] ? $::env(IPF_THREADS) : 4}]

set root     $::env(IPF_ROOT)
set platform $::env(PLATFORM_DIR)
set level    $::env(IPF_LEVEL)
set corner   [expr {[info exists ::env(IPF_CORNER)] ? $::env(IPF_CORNER) : "SS"}]
set reports  $::env(IPF_REPORTS)
file mkdir $reports

# A stage that repairs or reports several corners names them in IPF_CORNERS,
# slow first, and its first corner becomes the session's corner.
set corners {}
if {[info exists ::env(IPF_CORNERS)]} {
    set corners $::env(IPF_CORNERS)
    set corner  [lindex $corners 0]
}

source $root/flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_message STA 1212

# The kit ships a second, later SIMPLE RVT FF view; the flow reads the one
# that the platform lists.
proc corner_cell_libs {view} {
    global platform
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_2*]] 0]
        }
    }
    return $files
}

if {[llength $corners] == 0} {
    foreach lib [concat [corner_cell_libs $corner] $macro_libs] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach view $corners {
        foreach lib [concat [corner_cell_libs $view] [corner_macro_libs $view]] {
            read_liberty -corner $view $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $::env(IPF_INPUT)

# The flow reads the functional constraints with scan_en free. A check names
# its own file in IPF_SDC and reads it as sign-off does.
proc constraint_file {} {
    global root level
    if {[info exists ::env(IPF_SDC)]} {
        return $::env(IPF_SDC)
    }
    set ::flow_scan_en_free 1
    return $root/flow/$level/func.sdc
}
read_sdc [constraint_file]
source $platform/setRC.tcl

# Once a tree exists and parasitics are loaded, the constraints are read again
# so that the port budgets count from the mean register arrival.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc [constraint_file]
}

set_dont_use $dont_use
