# Release 1.3: disable-map accesses during a stripe, on release 1.2's top.
# Derived by eco/compare.py from the synthesis of rtl/ against the base
# netlist: 46 endpoints of core_registers differ, every one through
# map_start or memory_refused.
#
# In the base, _17459_ (OR2) gives _06135_ = active | !idle_command, which
# gates the map, coefficient and stripe commands alike. It now gives
# !idle_command alone, so map_start no longer waits for the stripe's end,
# and the spare AO22 of group 7 (20 um away) rebuilds the old signal for
# the coefficient and stripe commands, which must still wait.
#
# spare   instance       group  use
spare     spare_7_ao22   7      active | !idle_command, as an OR2 with each input on two pins
#
# connect instance       pin  old net       new net             reason
connect   _17459_        A    _06133_       _06134_             map commands start while a stripe is active
connect   spare_7_ao22   A1   spare_7_low   _06133_             active
connect   spare_7_ao22   A2   spare_7_low   _06133_             active
connect   spare_7_ao22   B1   spare_7_low   _06134_             !idle_command
connect   spare_7_ao22   B2   spare_7_low   _06134_             !idle_command
connect   spare_7_ao22   Y    -             eco_active_or_busy  old _06135_ for the commands that still wait
connect   _17461_        B    _06135_       eco_active_or_busy  stripe start still waits for the stripe's end (rows_left)
connect   _17487_        C    _06135_       eco_active_or_busy  stripe start (stripe_rows, stripe_set, first_pending)
connect   _18089_        B    _06135_       eco_active_or_busy  coef_start still waits for the stripe's end
connect   _18213_        B1   net1710       _00078_             memory_refused no longer decodes DISABLE: B1 joins B2 on !address[10], so B1 & B2 = !is_coef
