# Speed grade

# Core and MMU clock periods
if {![info exists ::env(SPEED_GRADE)]} {
  # The layout is built at 900 MHz, and the 800 MHz part is signed off on
  # the same layout. Stop without a grade, so that no tool times the block
  # at a period by default.
  error "constraints: SPEED_GRADE is not set; give 900 or 800"
}
switch -- $::env(SPEED_GRADE) {
  900 {
    set core_period 1111
  }
  800 {
    set core_period 1250
  }
  default {
    error "constraints: unknown SPEED_GRADE $::env(SPEED_GRADE); give 900 or 800"
  }
}
set mmu_period 1667

# Bound the crossings and reset pins to the shorter of the two periods
set crossing_bound [expr {min($core_period, $mmu_period)}]
