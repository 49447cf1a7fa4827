Idle standard-cell power
========================

The standard cells may draw at most 15% of their full-load power while the
block is idle, with both clocks running and no build. ``make idle-power``
measures this on the routed top with its four routed lanes. The testbench runs
twice on the final netlists, and each run dumps one window of 3,000 ``clk``
cycles. The layout tool then reads each dump with the netlists and the
extracted wires at the typical corner, and compares the two standard-cell
figures.

On the sign-off runs of commit ``9c6da12`` (see *Both levels on the frozen
RTL*), with both windows fully annotated, the idle standard cells draw
1.208 mW against the workload's 40.560 mW, which is 2.98%::

   idle power: idle window of 3000.0 ns, 100.00% of 480578 pins annotated, standard cells 1.208 mW (clock 1.012, sequential 0.108, combinational 0.087), SRAMs 3.094 mW
   idle power: workload window of 3000.0 ns, 100.00% of 480578 pins annotated, standard cells 40.560 mW (clock 9.139, sequential 12.797, combinational 18.621), SRAMs 70.390 mW
   idle power: idle 1.208 mW against the workload's 40.560 mW is 2.98%, at most 15%
   IDLE POWER PASS

The first runs of the check, on the routed layout of one RTL revision before,
gave 1.234 mW against 40.929 mW (3.02%). The breakdown and the failing inputs
below come from those runs.

Windows
-------

Both runs start with the power-up resets at their minimum length, and both
windows run from 2,000 to 5,000 ns at the testbench's 1 ns ``clk`` period,
with ``pclk`` at 10 ns.

- Idle (``test=idle``): the bench writes the sustained case's configuration
  (``GRID``, ``BOX_XY``, ``BOX_Z``, ``RLIST``, ``CREDITS``) and never writes
  START. Load inputs are held still, and there is no APB access in the window.
- Workload (``test=workload``): the sustained case. The window is cycles 1,783
  to 4,783 of the build, after the load has ended (last beat in cycle 565) and
  before the last list beat (cycle 5,299). The list runs at 248 to 250 beats a
  500 cycles throughout the window.

With ``+power_from_ns`` the bench ends the run when the window closes, and
``tests/power_dump.sv``, which the check binds into the bench, dumps the
design from that time on. The bench itself writes no file. It checks that the run is in its window at both
ends, and prints ``POWER WINDOW PASS`` only if no check has failed, so the
netlist's list is compared with the model up to the window's end. A window
placed before the START, or one that runs past the list's end, gives
``POWER WINDOW FAIL``. The power script also requires that each dump span the
full 3,000 ns.

What was read
-------------

- Libraries: the kit's typical NLDM views (0.7 V, 25 C) of the LVT, RVT and
  SLVT cells, and the five SRAM views, which have one corner only.
- Netlists: the top's and the lane's ``layout/final.v`` of the sign-off runs,
  with the lane linked into all four copies.
- Wires: the top's ``TT.spef``, and the lane's read once for each copy with
  ``read_spef -path``. The extracted wires are the same file at every corner.
- Constraints: the functional SDC, with propagated clocks.
- Activity: the window's dump under scope ``plb_tb/dut``.

Standard-cell power is the total less the macro group, which holds the 24
SRAMs. The lanes are read as netlists, so their standard cells count.

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - window
     - pins annotated
     - clock
     - sequential
     - combinational
     - standard cells
     - SRAMs (estimate)
   * - idle
     - 100% of 480,578
     - 1.012
     - 0.108
     - 0.087
     - 1.208
     - 3.094
   * - workload
     - 100% of 480,578
     - 9.139
     - 12.797
     - 18.621
     - 40.560
     - 70.390

In the workload window of the earlier layout, the top's own standard cells
drew 12.2 mW and each lane 7.2 mW.

Idle power
----------

Every unit's clock gate is closed in the idle window. Only 115 nets toggle,
and all of them are clock nets ahead of the gates. A report for each instance
splits the 1.234 mW as follows:

- 0.927 mW in clock buffers: 0.506 on the top's ``clk`` tree, 0.397 on the
  four lanes' trees and 0.025 on the ``pclk`` tree.
- 0.101 mW in the 917 clock gates, from their clock pins and their leakage.
- 0.077 mW of internal power in the 343 flops whose clock is not gated. Of
  these, 311 are in ``u_regs`` and 10 in ``u_control``, three are in each
  lane, and the rest hold the resets.
- 0.129 mW of leakage in the remaining logic and flops.

The top accounts for 0.68 mW and the four lanes for 0.55 mW.

Failing inputs
--------------

The check was given two bad inputs, reusing the dumps of the run above
(``make -o``) in their own folders. Both exited with 2.

With the dumps read one level too high (``IDLE_SCOPE=plb_tb``), no signal
matched a pin and neither window was annotated::

   [WARNING STA-9775] build/idle_power/bad_scope/idle.vcd: no signal has the name of a pin; see -scope.
   idle power: idle window of 3000.0 ns, 0.00% of 481753 pins annotated, standard cells 264.251 mW (clock 11.819, sequential 39.453, combinational 212.980), SRAMs 78.329 mW
   idle power: the idle window annotates fewer than 90% of the pins
   idle power: the workload window annotates fewer than 90% of the pins
   IDLE POWER FAIL

With the workload's dump given as the idle window, annotation was complete and
the ratio failed::

   idle power: idle 40.929 mW against the workload's 40.929 mW is 100.00%, at most 15%
   IDLE POWER FAIL

An idle dump with its last 2 MB cut off, as a run that ends early leaves it,
stopped the window's session before the activity was read::

   Error: idle_power.tcl, 74 idle power: build/idle_power/bad_short/idle.vcd spans 2492.0 ns, the window is 3000 ns

Not checked
-----------

- ``make signoff`` runs the check on its own sign-off runs. The figures above
  come from ``make idle-power`` on the sign-off runs of the same layouts, made
  in the working build.
- The simulation is zero-delay, so glitches are not counted.
- Only the typical corner was run. The SRAM figures rest on typical-only views
  and are estimates. They are subtracted, so they do not enter the ratio.
- The simulation reads the kit's RVT models for LVT and SLVT cells, which have
  the same function. The power run reads the real cells.
- The netlist starts from unknown values. In the workload window, 609 of the
  144,117 nets in the design's own modules stay unknown throughout. In a trial
  with every register started from random values, the workload's toggle count
  differed by 0.005%, and the same 115 nets toggled in the idle window.
- Idle was not measured with the load inputs changing while ``ld_tvalid`` is
  low, which the bench's other tests do.
