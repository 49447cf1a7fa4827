swansea-plb integration notes
=============================

The block is one pair-list builder of the chip's sixteen. It sits two blocks
away from the integrator, which sends the atoms, and abuts the force
pipelines, which take the list. These notes give what the chip needs to know
to place, connect and program it.

Connection
----------

- ``clk`` is the 1.0 GHz core clock, an eighth of the 8.0 Gb/s HBM3E pin
  rate. ``pclk`` is the 100 MHz APB clock and may have any phase or frequency
  relation to ``clk`` up to 100 MHz.
- The load stream enters on the west edge, the list and the credit return leave
  and enter on the east edge, and APB, scan, clocks and resets are on the south
  edge.
- Port budgets are counted from the mean clock arrival at the block's
  registers: load stream inputs and ``ld_tready`` 450 ps, ``crd_return``
  350 ps, list outputs 350 ps, APB 4 ns of the ``pclk`` period.
- The list receiver must be reset with ``rst_n``. A core reset drops the list
  beats in flight and the credits the receiver owed, and the next START loads
  the programmed credit count afresh.
- Both resets must be asserted together at power-up, each for at least 40 ns.

Capacity
--------

A domain holds at most 256 clusters after padding and 256 columns (a grid of
up to 16 by 16). Every column pads to a multiple of four atoms, so 1,024 atoms
fit only when every column holds a multiple of four. A larger domain is
refused with a load error and produces no list, so the domain decomposition
must keep each builder's share inside both limits.

The half shell reaches one column, so the buffered cutoff must not exceed the
column width in x and y or the box length in z. A START that breaks this is
refused.

Cluster numbering
-----------------

Clusters are numbered in stream order, ``ceil(n/4)`` for a column of n atoms,
with atoms ranked by z and ties by stream position. The integrator and the
force pipelines must number clusters by the same rule, because exclusion
records are given in cluster terms, and a pair's exclusions are recorded under
the cluster that the half-shell rule makes its i.

Programming
-----------

#. Write ``GRID``, ``BOX_XY``, ``BOX_Z``, ``RLIST`` and, once after each core
   reset, ``CREDITS``.
#. Write START and stream the domain.
#. Poll ``STATUS`` until BUSY is clear, then read DONE, LOAD_ERROR and the
   statistics.

Timing exceptions
-----------------

Sign-off reads each level's constraints in two modes, ``func`` and ``shift``
(the shift constraints set the mode and read the same file). The top then
holds eight path exceptions and four case analyses, which sign-off counts as 12
exceptions with 3,002 excepted endpoints: 504 in ``func`` and 2,498 in
``shift``, summed over the exceptions. The lane holds only its two case
analyses and has no excepted endpoint. Two more bounds apply only when the
layout's own runs leave the scan controls free (``scan_free``), and sign-off
never reads them.

We counted the endpoints on the routed top and lane of commit ``ad3ae0c`` at
the slow corner. A timing script finds every path that an exception's
``-from`` and ``-to`` objects select and counts their distinct endpoints. For
a case analysis it counts the pins reached from the port. The path exception
counts equal those of the sign-off run.

.. list-table:: Top (``plb_top.sdc``)
   :header-rows: 1

   * - constraint
     - mode
     - endpoints, func / shift
     - what they are
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - func
     - 9,740
     - scan enables of 9,174 scan flops and 562 clock gates, ``scan_en`` of the four lanes
     - Functional mode holds the scan enable low.
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - func
     - 1,001
     - 995 register D pins and 6 clock gate enables, reached through the two reset bypass cells
     - Functional mode takes the resets through their synchronizers.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - shift
     - 9,740
     - as in func
     - Every flop loads from its scan input.
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - shift
     - 1,001
     - as in func
     - The resets pass their synchronizers.
   * - ``set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]`` (1 ns in func, 10 ns in shift)
     - both
     - 5 / 740
     - func: the core reset synchronizer's two reset pins, ``ld_tready`` and ``lst_valid`` (gated by ``rst_n``), one input of the reset bypass cell. Shift: the two reset pins and the two ports, and through the bypass 730 register D pins (synchronous resets) and 6 clock gate enables.
     - The reset asserts asynchronously and leaves through its own synchronizer, so its paths are bounded to one clock period.
   * - ``set_false_path -hold -from [get_ports rst_n]``
     - both
     - 5 / 740
     - as above
     - A reset input has no edge to refer a hold check to.
   * - ``set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]`` (10 ns)
     - both
     - 4 / 268
     - func: the APB reset synchronizer's two reset pins, ``apb_pready``, one input of the reset bypass cell. Shift: 264 registers of ``plb_regs`` and the first flop of the APB reset level synchronizer in ``plb_control``, with the two reset pins and ``apb_pready``.
     - As for ``rst_n``, bounded to one ``pclk`` period.
   * - ``set_false_path -hold -from [get_ports presetn]``
     - both
     - 4 / 268
     - as above
     - As for ``rst_n``.
   * - ``set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]``
     - both
     - 113 / 112
     - D pins in ``plb_control``: 111 registers that capture the held configuration at START, and the first flops of the START toggle and APB reset level synchronizers (the latter not in shift, where it is bypassed)
     - Every crossing ends in a two-flop synchronizer or in a register loaded behind one. One ``clk`` period keeps the skew between the bits of a held word well inside the synchronizer's two cycles.
   * - ``set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]``
     - both
     - 130 / 129
     - D pins in ``plb_regs``: 120 statistics, 5 error cause and 1 load error capture registers, and the first flops of the busy, done, credits-loaded and core reset level synchronizers (the last not in shift)
     - As from ``pclk`` to ``clk``.
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - both
     - 113 / 112
     - as the bound from ``pclk`` to ``clk``
     - The two clocks have no fixed phase.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - both
     - 130 / 129
     - as the bound from ``clk`` to ``pclk``
     - The two clocks have no fixed phase.
   * - ``set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]``
     - layout only
     - 10,741
     - the pins of the two case analyses above
     - The scan controls switch only with both clocks at the shift period.

.. list-table:: Lane (``plb_lane.sdc``)
   :header-rows: 1

   * - constraint
     - mode
     - endpoints
     - what they are
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - func
     - 2,629
     - scan enables of 2,540 scan flops and 89 clock gates
     - Functional mode holds the scan enable low.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - shift
     - 2,629
     - as in func
     - Every flop loads from its scan input.
   * - ``set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]``
     - layout only
     - 2,629
     - as in func
     - The scan enable switches only at the shift period.

The layout-only bounds are the only exceptions inside one clock: they relax
``clk`` paths from the scan controls to 10 ns. No proof or testbench assertion
covers them. Sign-off reads the constraints without them and times the same
paths in both modes, with the controls constant in ``func`` and at the 10 ns
period in ``shift``.

The reset ports carry no input delay, so the reset bounds are their only
setup constraint. The clock-to-clock bounds rest on the synchronizers of the
design plan (section *Crossings*). Sign-off's crossing check passed in its run
on these layouts, with no crossing outside its list.
