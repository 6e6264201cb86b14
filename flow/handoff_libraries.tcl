source [file join [file dirname [info script]] libraries.tcl]

proc handoff_process { corner } {
  if { ![dict exists {ss SS tt TT ff FF} $corner] } {
    utl::error FLW 961 "handoff: corner $corner is none of ss, tt and ff"
  }
  return [dict get {ss SS tt TT ff FF} $corner]
}
