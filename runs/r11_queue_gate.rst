r11: the input queue's gate enables off the load decision
=========================================================

r11 ran commit 92887ca, in which the input queue writes every taken vector
into its free tail entry and counts only the one that stays, so that its
clock gate enables no longer wait for the IROB's load decision. Flow settings
are those of r09; ``make grt NUM_CORES=12``, from synthesis.

=========================  ========================  ========================
Item                       r09                       r11
=========================  ========================  ========================
Synthesized cells          111,815                   111,805
Setup at placement, SS     -7.5 ps, TNS -0.03 ns     -15.0 ps, TNS -0.91 ns
Setup after tree, SS       -33.4 ps                  +12.3 ps
Hold after tree, FF        +4.1 ps                   -0.6 ps
Hold buffers, tree         413                       773
Setup at global route, SS  -96.7 ps                  +0.4 ps
Hold at global route, FF   +2.1 ps                   -2.0 ps
Overflow at global route   0                         0
=========================  ========================  ========================

.. code-block:: text

   After the tree, slow corner: setup 12.3 ps, hold 7.1 ps
   After the tree, fast corner: setup 179.9 ps, hold -0.6 ps
   After global route, slow corner: setup 0.4 ps, hold 9.7 ps
   After global route, fast corner: setup 238.0 ps, hold -2.0 ps

The queue gate is gone from the worst paths, and setup at global route is met
at SS for the first time. Placement reads worse (-15.0 ps from the B and fill
paths into the IROB's second slot rows), but repair after the tree makes that
up. The global route's layer usage equals r09's within 0.3 points (M2
54.0%, M3 50.0%). Hold at FF is 2.0 ps short at global route. r11 stopped
after global route, because the session's remaining time could not hold a
detailed route (r09's first pass took 2 h 26 min).
