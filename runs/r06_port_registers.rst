r06: port registers, scan hold and stations
===========================================

This run took the flow to the clock tree only, beside r05, to judge four
changes that r05's reports called for. It ran from its own build folder at 6
threads and was stopped before global routing, because r05's detailed route
needed the memory.

- Global route reserves 0.50 of M2, 0.35 of M3 and 0.15 above, in place of
  0.25 everywhere (not reached in this run).
- The B feeder's ``flight_slot`` array is packed, because Yosys had merged its
  two words into one memory word and sign-off's rtl check then failed on 1,679
  registers of the r05 placed database. On the synthesized netlist of this RTL
  the check passes: 20,128 of 20,206 registers proved, the other 78 (the
  accumulators' ``product_carry``) by 64 random runs of 20,000 cycles, with no
  difference.
- Station flops keep 3 um from the edge of their region.
- After the tree, a port register more than 30 ps from the mean clock arrival
  gets a buffer on its clock pin when early, or moves one tree level up when
  late. The bank clock nets get triple width and spacing.

======================  ===================  ===================
Item                    r05                  r06
======================  ===================  ===================
Setup at placement, SS  -17.7 ps             -6.8 ps
Station flops moved     566                  949
Bus plan at placement   51 of 52 items pass  51 of 52 items pass
Port registers moved    none                 11 delayed, 10 raised
Port offset, SS         53.7 ps              38.7 ps
Clock pin slew, TT      64.4 ps              51.6 ps (clk_core), 61.2 ps (clk_ring)
Setup after tree, SS    -18.4 ps             -18.6 ps
Hold after tree, FF     -6.6 ps              -31.1 ps
======================  ===================  ===================

The port window and the wider clock nets did what they were meant to do. The
port offset at SS fell from 53.7 to 38.7 ps, under the 45 ps limit, and the
worst clock pin slew of the core clock at TT from 64.4 to 51.6 ps. The ring
clock's worst pin slew at TT rose to 61.2 ps, just over 60, on the
placement estimate.

Hold got worse. Hold repair left scan inputs failing, worst
``u_spad/gen_bank[0].u_bank/max`` SI at -35.5 ps, which the resizer reports it
cannot repair (RSZ-0064), as it did for one scan input in r05 at -6.3 ps. The
clock tree stage now gives each scan input that repair leaves a delay cell of
its own (``HB1xp67``), for up to three rounds. A second run of the stage to try
that was stopped after 17 minutes, when the free memory fell under 5 GB beside
r05's detailed route, so the mending is not yet judged.

One of 688 bank request flops still ended 0.2 um outside its region after
legalization, so the margin is now 5 um, which has not been run yet. The bus plan check also counted
``scan_out[45]`` as a stray endpoint of the NoC request port register, which
was the tail of a chain. The check now leaves scan outputs out.
