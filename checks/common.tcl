# ---------------------------------------------------------------------------
# common.tcl
# Input helpers shared by the checks
# ---------------------------------------------------------------------------
proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        error "input $path not found"
    }
    return $path
}
