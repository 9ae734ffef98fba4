# 1.2 GHz grade: core period and the bound on crossings and asynchronous inputs, below the grade's shortest period,
# in ps; every other constraint is the 1.1 GHz part's
set ::tse_grade [dict create core_period 833 max_delay 800]
# the flow reads a copy of this file elsewhere, so its configuration says where the base is
set base [file join [file dirname [info script]] tse_top.sdc]
if {![file exists $base] && [info exists ::env(TSE_CONSTRAINTS)]} {
  set base [file join $::env(TSE_CONSTRAINTS) tse_top.sdc]
}
source $base
unset ::tse_grade
