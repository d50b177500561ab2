S02 and S03: whole sign-off runs after the clock trunk
======================================================

Both are ``make signoff`` runs with eight cores: the layout rebuilt from the
committed flow, ``signoff run signoff/rast_slice.toml``, then the project's
own checks. S02 ran on commit ``c46036c`` (the layout of run R06), S03 on
``b1c1e07`` (two fixes from S02). Each took about 20 minutes, most of it in
DRC.

Results
-------

======================  ==========================  ==========================
Check                   S02                         S03
======================  ==========================  ==========================
Verdict                 FAIL, 26 passed             FAIL, 26 passed
slack                   pass (+0.297, +0.091)       pass (+0.230, +0.071)
clocks                  pass                        pass
electrical              50 pins over 0.75 ns        145 pins over, all SCE pins
port_buffers            pass                        pass
antenna                 pass                        1 net (ratio 7162)
drc                     5 npc.2 markers             pass
lvs                     pass                        pass
ir (edge-fed)           pass                        pass (9.3 and 9.5 mV)
placement (legal)       no verdict (tool)           no verdict (tool)
record                  no row                      no row
scan shift, final       pass                        pass
four-state, final       pass                        pass
check_floorplan         pass, 1 listed              pass, 1 listed
check_place, final      pass                        pass
clock_report            fail (45 pins, 178 ps)      fail (68 pins, 175 ps)
ir_row                  fail (69.4 mV)              fail (72.3 mV)
======================  ==========================  ==========================

Report lines of S03::

   FAIL  electrical   15 of 19 items passed
     fail slew/func/ss_100C_1v60: 145 pins over; worst
       g_bank[4].u_bank_lane.u_row_low.dep_value[14]$_DFF_P_/SCE 1.724 ns (at most 0.75)
   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: net3103 on met4 at
       g_bank[5].u_bank_lane.u_sram.u_macro/din0[10] (ratio 7162.00, at most 400.00)
   ERROR placement    3 of 4 items passed
     error legal: check_placement gave no verdict
   FAIL VDD 72.32 mV (at most 54.0 mV, 3% of 1.8 V)

Diagnosis and fixes
-------------------

S02's five npc.2 markers sat at the west edge of and2_0 cells with an
abutting neighbour; S03 pads and2_0 on that side at every legalization and
DRC passes. S02's 50 slew misses lay between the constraints' 0.75 ns and the
Liberty's 1.5 ns, which the routed repair had aimed at; with a 50% slew margin
the repair leaves none on the nets it sees. What S03 shows instead is the
``scan_en`` tree: ``scan_en`` is held at 0 in ``func``, so the repair treats
it as a constant, while the check still holds its pins to the limit. The
repair on the routed database also added one repeater into bank 5's
``din0[10]`` whose met4 wire breaks the antenna rule, which the stage's own
antenna check did not report. Both were then open in signoff/pending, and
runs R07 to R13 closed them (run record *R07 to R13: closure of the routed
slice*).

The row IR check fails by design, not by layout: the met5 straps along a row
of eight carry 63 mV at the measured 134.97 mW a slice, against 54 mV for the
whole budget. The placement check's error is the tool's, listed as such, with
the project's own placement check standing in; it passes.
