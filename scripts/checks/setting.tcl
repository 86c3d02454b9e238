# Settings from the environment, and the verdict line of a failed check

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc fail {message} {
    puts "$::check: FAIL, $message"
    exit 1
}
