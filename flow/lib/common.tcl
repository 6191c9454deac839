# ============================================================================
# common.tcl : procs shared by the Yosys and OpenROAD stages
# ============================================================================

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: environment variable $name is not set"
    }
    return $::env($name)
}

# A list setting may be empty, but must be set.
proc env_list {name} {
    if {![info exists ::env($name)]} {
        error "flow: environment variable $name is not set"
    }
    return [regexp -all -inline {\S+} $::env($name)]
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "flow: missing file $path"
    }
    return $path
}

# Cell lists hold one name or glob a line, with # comments.
proc read_cell_list {path} {
    set handle [open [require_file $path]]
    set names {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        if {![regexp {^[A-Za-z0-9_*?\[\]]+$} $line]} {
            close $handle
            error "flow: $path:$number: cannot parse '$line'"
        }
        lappend names $line
    }
    close $handle
    if {![llength $names]} {
        error "flow: $path holds no cell"
    }
    return $names
}

# Scope file written by synthesis: instance path and module, one a line.
proc read_scopes {path} {
    set handle [open [require_file $path]]
    set scopes {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[llength $line] != 2} {
            close $handle
            error "flow: $path:$number: cannot parse '$line'"
        }
        lappend scopes {*}$line
    }
    close $handle
    return $scopes
}

proc scopes_of {scopes module} {
    set found {}
    dict for {path type} $scopes {
        if {$type eq $module} {
            lappend found $path
        }
    }
    return $found
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}
