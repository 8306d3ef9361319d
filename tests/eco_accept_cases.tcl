# Cases of the ECO acceptance (flow/eco_accept.tcl): each bad case must raise an error and
# each good case must pass. Prints one line per case and exits 1 on any wrong verdict.
source [file join [file dirname [info script]] .. flow eco_accept.tcl]
set cases {
  bad  {-292.0 -766.0 -39.5 -0.5 5}
  bad  {-290.5 -290.5 -39.5 -73.1 5}
  bad  {-10.0 -15.1 -2.0 -2.0 5}
  bad  {-10.0 {} -2.0 -2.0 5}
  good {-292.0 -38.0 -80.7 10.0 5}
  good {-10.0 -14.9 -2.0 -6.9 5}
}
set wrong 0
foreach {expect figures} $cases {
  set failed [catch {eco_accept {*}$figures} message]
  set verdict [expr {$failed ? "bad" : "good"}]
  if {$verdict eq $expect} {
    puts "PASS $expect {$figures}: $message"
  } else {
    puts "FAIL $expect {$figures}: $message"
    incr wrong
  }
}
exit [expr {$wrong ? 1 : 0}]
