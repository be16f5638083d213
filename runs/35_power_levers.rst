.. ======================================================================
.. 35_power_levers.rst
.. Macro clock gating, quiet vector write data and gated fetch walkers
.. ======================================================================

Run 35: the power levers of release 1.4
=======================================

Each RTL change of release 1.4 answers a line of the power table of run
34 and was judged with the sign-off's own power check on a layout of its
own, with the same workload run (``test=workload``, 48 x 4 tiles, from
frame start to frame end) and the same bench::

    make gds
    signoff run signoff/hdr_recon.toml --only power --out build/signoff/pN
    make power-table POWER_DIR=build/signoff/pN

The flow takes under ten minutes from the RTL to the routed and
filled layout, so each change was taken through routing before its power
was read; every layout met setup and hold on the flow's extraction before
the power check ran. These layouts still had the pin placer's pins, which
moved with the netlist. The release layout with release 1.3's pins is
that of run 36, whose power is the release figure.

1 Gains
-------

Every figure is in mW at TT. The macro figures rest on the kit's
placeholder views and are estimates, an upper bound of the silicon gain.

.. list-table:: Workload power by lever
   :header-rows: 1

   * - Layout
     - Total
     - Macro clock pins
     - Clock tree
     - Free-running registers
     - Combinational
     - Standard-cell part
   * - release 1.3 (run 34)
     - 144.18
     - 69.53
     - 4.89
     - 2.74
     - 4.70
     - 19.51
   * - macro clock gating (``304f018``)
     - 98.60
     - 24.55
     - 4.39
     - 2.75
     - 4.59
     - 18.89
   * - and quiet vector write data (``110ad32``)
     - 98.57
     - 24.55
     - 4.52
     - 2.73
     - 4.48
     - 18.87
   * - and gated fetch walkers (``95b9d85``)
     - 97.90
     - 24.55
     - 4.30
     - 2.20
     - 4.44
     - 18.10

The macro clock gates carry the cut, 45.6 mW. The 29 pins now take 24.55
mW, which is the 24.54 mW that run 34's duty implies for the workload
frame, so each gate opens exactly in the cycles of an access. The clock
tree lost 0.5 mW of clock nets to the macro pins. Quiet write data on the
three previous-row vector macros moved the u_me combinational cells from
1.27 to 1.19 mW; the other columns move by as much from one layout to the
next, so its gain is 0.03 to 0.08 mW. The gated fetch walkers moved 481
registers off the free-running clock, whose u_fetch part fell from 1.58 to
1.05 mW, and the standard-cell part by 0.77 mW.

2 Timing of the gates
---------------------

``macro_paths.txt`` of each stage report gives the setup slack at every
macro gate's enable, into and out of the macro, and hold at its inputs.
On the layout of ``95b9d85`` the worst enable had 225.1 ps of setup at
SS, at a merge input buffer, so no enable had to be taken a cycle
earlier. The worst path of the layout was elsewhere, +67.5 ps at SS, and
hold at FF +10.2 ps, on the flow's extraction.

3 Not run
---------

The quiet-input lever was not measured alone on the nets of the macros,
only through the sign-off's instance power. No lever was judged at
placement with the workload's activity: the activity comes from the
gate-level run of the final netlist.
