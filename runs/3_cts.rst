.. ======================================================================
.. 3_cts.rst
.. Clock tree: slew aim and clock cell sizing after routing
.. ======================================================================

Run 3: clock slew at the slow corner
====================================

With the tree built for 60 ps, the routed block had one register clock
pin at 61.3 ps at SS (extracted), against the limit of 60 ps. A rebuild
aimed at 50 ps made it worse: the builder used more, smaller leaves and
fed them from fewer, longer branches. One branch buffer drove 23 others
across 180 um (40.6 fF of wire), and after routing their inputs and one
clock gate saw up to 108 ps::

    worst clock slew 96.2 ps at u_comp.u_fill.g_desc[11].u_cg_entry.u_icg/CLK

Three trees were then compared at placement (estimated wires, SS), with
the worst slew taken over every clock pin of registers, gates, buffers
and macros.

.. list-table:: Tree settings at placement
   :header-rows: 1

   * - Setting
     - Mean arrival (ps)
     - Spread (ps)
     - Worst slew (ps)
     - Inputs over 55 ps
   * - Slew 60
     - 309.5
     - 28.0
     - 59.9
     - 0
   * - Slew 60, buffers at most 60 um apart
     - 361.9
     - 26.8
     - 60.8
     - 2
   * - Slew 50, buffers at most 60 um apart
     - 362.0
     - 30.1
     - 58.4
     - 19

A bound on buffer distance costs 50 ps of insertion delay, beyond the
350 ps limit with routing, so the tree stays at 60 ps. The ECO stage
instead sizes up each clock buffer that drives a pin over 55 ps after
routing: 23 buffers, which brought the worst pin to 54.9 ps at SS with
no change in arrival (mean 293.4 ps, spread 29.4 ps).

Sign-off read 38.3 ps as the worst clock slew at the typical corner on
that layout. The sizing in the ECO was later made unnecessary by a slew
limit on every clock path (run 4).
