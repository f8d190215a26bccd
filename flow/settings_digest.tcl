# ============================================================================
# settings_digest.tcl    Settings of some stages, printed for make's stamps
# ============================================================================

# A stage is redone when the settings that it reads change, and only then.
set settings_file [lindex $argv 0]
source $settings_file

foreach group [lrange $argv 1 end] {
    if {![array exists $group]} {
        error "no settings group $group in $settings_file"
    }
    foreach key [lsort [array names $group]] {
        puts [list $group $key [set ${group}($key)]]
    }
}
