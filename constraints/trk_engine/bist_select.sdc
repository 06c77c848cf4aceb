# Engine constraints: the memory BIST select in func and mbist
#
# The select hands the four macros to the memory BIST. It comes from the top's BIST controller on
# port bist_en, and the engine's capture register bist_en_q passes it to the collars, which register
# it into each macro's BIST_EN and gate their read and write enables with it. It is 0 while the engine
# works and 1 for the whole of a BIST run, so each mode holds it at the value it has there: func at 0,
# where the macros serve the engine's logic, and mbist at 1, where they serve the BIST commands at the
# core clock, as the specification's Timing plan section states.
#
# The layout flow reads func.sdc alone, without these holds, so that its repairs at the core clock also
# cover the BIST paths, which it times in no other mode. Sign-off reads this file after func.sdc in func,
# and mbist.sdc sources it. shift keeps the select free: there every register takes its scan input.

switch $::sdc_mode {
  func {
    set bist_select 0
  }
  mbist {
    set bist_select 1
  }
  default {
    error "the memory BIST select has no held value in mode $::sdc_mode"
  }
}

# Hold the select at its capture register's output
# The select changes only while the BIST is idle: it rises with the start, two cycles before the first
# command reaches a collar, and falls ten or more cycles after the last, so its own paths are timed in
# neither mode and need no single-cycle timing.
# These claims, and the enables held below being 0 while the select is, are checked by assertions in
# the memory BIST run on the RTL (make mbist-stuck), as the specification's Timing plan section states.
set_case_analysis $bist_select [get_pins {bist_en_q$_DFF_PN0_/Q}]

# Hold the collars' read and write enables in func
# They are registered from the select ANDed with the command, so they stay 0 while it does. The macros'
# Liberty views give BIST_EN no timing arc and check the BIST address, data and enable pins only when
# these enables (BIST_MEN, BIST_WEN, BIST_REN) are set, so the select alone would leave those checks in
# func. In mbist the enables follow the commands and stay free.
if {$bist_select == 0} {
  set_case_analysis 0 [get_pins {u_collar*.mem_bist_wr_en$_DFF_PN0_/Q u_collar*.mem_bist_rd_en$_DFF_PN0_/Q}]
}
