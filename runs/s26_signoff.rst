S26 and S27e: excerpts of the sign-off of release 1.2
=====================================================

Lines from the reports of sign-off runs S26 (base, run K07's layout) and
S27e (ECO, run K08's layout), made with ``make signoff`` and ``make
signoff-eco`` in a worktree at commits ``1340015`` and ``10b5e9b``. The run
record *K00 to K08: the spare pool and the metal-only ECO* gives the
figures and their comparison with release 1.1.

Verdicts::

   SIGNOFF OPEN rast_slice (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, faults
   SIGNOFF OPEN rast_slice_eco (not signed off): 30 passed; open: goals; not applicable: lock, levels, faults

The placement check runs to its end on the stub rows (base, the ECO the
same)::

   PASS  placement    4 of 4 items passed, 105 s
           note: nothing fails under the pending row rast_slice:placement:legal in signoff 1.6d: remove the row if its fault is mended

The worst setup path of the base is release 1.1's, bank 2's ``dout1`` into
the sum register, an estimate since the SRAM has typical timing only
(func, ss_100C_1v60)::

   Endpoint: g_bank[2].u_bank_lane.w_data_q[5]$_DFF_P_
       0.0771    0.0026   10.5080 v g_bank[2].u_bank_lane.u_sram.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       0.0064    0.4692   10.9773 ^ g_bank[2].u_bank_lane.u_sram.u_macro/dout1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
                          14.6072   data required time
                         -14.3242   data arrival time
                           0.2830   slack (MET)

The worst hold path of both revisions is the port path of ``run_data[20]``
(func, ff_n40C_1v95), +0.050437 ns in the base and +0.049943 ns in the ECO::

   Startpoint: run_data[20] (input port clocked by clk_rast)
   Endpoint: u_run_fifo.g_entry[5].stored[20]$_DFF_P_
                                           0.0504   slack (MET)

The ECO's frozen check keeps ``base_layers``, placement, pins, pin order,
outline and clock tree, and its slew now passes with 19 spare buffers::

   PASS  frozen       7 of 7 items passed, 202 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  electrical   19 of 19 items passed, 132 s

The ECO stage's own report of the layers it redraws (``eco_layers.rpt``)::

   components: the same cells in the same places
   special nets: unchanged
   changed layers: mcon met1 met2 met3 met4 via via2 via3

Before the slew repair measured every net in each round, run S26e failed
the electrical check on one net, and S25e on four::

   fail slew/func/ss_100C_1v60: 2 pins over; worst spare_front3_4_11/A 0.8521 ns (at most 0.75), spare_front2_1_7/Y 0.852 ns (at most 0.75)

S26e was stopped once run K08 had superseded its layout, before its DRC,
LVS, power and IR checks had reported.
