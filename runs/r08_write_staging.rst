r08 and r10: two-row staging for scatters, not taken
===================================================

Scatters reach 0.615 writes per lane cycle on the bench workload, against
0.75 for reads (``signoff/pending``, ``write_rate``). r08 and r10 judged an
RTL change for it beside r07 and r09, from their own build folders at 3
threads. The change was:

- The A feeder's lane contexts stage two rows per stream in scatter mode, an
  index row and a value row each, so that a lane issues a write every cycle
  while the next rows arrive.
- The input queue writes every arriving vector into its free tail entry and
  counts only the kept one, so that the IROB's load decision no longer feeds
  the queue's clock gate enables (the worst path of r07's global route).

On the bench it gave 0.944 scatters per lane cycle, 0.949 reads, 0.573
updates and an inner product in 3,168 cycles (4,158 on the frozen RTL), with
every bench run, coverage (99.86% of lines) and the mutants passing.

==========================  =====================  =====================
Item                        r07, r09 (frozen RTL)  r08, r10 (staging)
==========================  =====================  =====================
Synthesized cells           111,815                115,189
Utilization, placed         54.9%                  56.5%
Setup at placement, SS      -7.5 ps, TNS -0.03 ns  -47.8 ps, TNS -7.98 ns
Setup after tree, SS        -33.4 ps               -56.6 ps
Hold after tree, FF         +4.1 ps                -5.7 ps
Setup at global route, SS   -96.7 ps after repair  -116.8 ps after repair,
                                                   814 endpoints
Hold at global route        met                    1,927 endpoints, -49.9 ps
                                                   before repair
==========================  =====================  =====================

The worst placed path of r08 runs from a bank's ``update_read`` flag through
the IROB's arbiters and its slot load select, which drives 264 slot register
inputs per slot through a 63-load buffer, into an AO222 ahead of
``u_irob/gen_slot[1].slot_row``. At global route (r10) repair started from
-127.0 ps on 1,484 endpoints, worst at the IROB's ``pending`` registers, and
ended at -116.8 ps, worst at a lane accumulator's clock gate. r10 was stopped
during hold repair at global route, because r09's detailed route needed the
memory.

The staging meets the scatter rate but costs 20 ps at global route and many
more failing endpoints, on a frozen RTL whose own worst path is still open.
It is not taken. The scatter rate stays open in ``signoff/pending``; a
version that meets it must first take the slot load select off the late
arbiter result (for example by loading both candidates and choosing at the
slot's output), and be judged at global route again.
