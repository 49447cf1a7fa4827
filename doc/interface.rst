swansea-plb interface
=====================

These notes give what is seen at the block's ports and registers. The cycle
timing of the load and list ports follows the stage tables of the design plan
(*swansea-plb design plan*, sections Load and Build), which the reference model
implements.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (func)
   * - ``clk``
     - in
     - 1
     -
     - south
     - 1.0 ns
   * - ``pclk``
     - in
     - 1
     -
     - south
     - 10 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``ld_tdata``, ``ld_tkeep``, ``ld_tuser``, ``ld_tlast``, ``ld_tvalid``
     - in
     - 256, 32, 2, 1, 1
     - ``clk``
     - west
     - input 450 ps
   * - ``ld_tready``
     - out
     - 1
     - ``clk``
     - west
     - output 450 ps
   * - ``lst_valid``, ``lst_data``, ``lst_keep``, ``lst_last``
     - out
     - 1, 256, 4, 1
     - ``clk``
     - east
     - output 350 ps
   * - ``crd_return``
     - in
     - 1
     - ``clk``
     - east
     - input 350 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - south
     - input 4 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - south
     - output 4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 9
     - shift only
     - south
     -
   * - ``scan_out``
     - out
     - 9
     - shift only
     - south
     -

Budgets count from the mean clock arrival at the registers. ``ld_tready`` and
``lst_valid`` are each a register ANDed with ``rst_n``, and ``apb_pready`` a
register ANDed with ``presetn``, so they fall as their reset asserts.

Load stream
-----------

The stream is AXI4-Stream with ``ld_tready`` back-pressure. The beat formats,
the ready rule and the load errors are in the design plan (section Load).
``ld_tready`` is low whenever no load is running, so beats offered before
START or after the domain's last beat wait.

List and credit link
--------------------

``lst_valid`` has no ready. Each beat takes one credit, and the receiver
returns one credit a ``crd_return`` pulse (one pulse a cycle at most). The
receiver must be reset with ``rst_n``, because that reset drops the beats in
flight and the credits it owed.

.. list-table:: ``lst_data`` of a beat
   :header-rows: 1

   * - bits
     - entry
   * - ``63:0``
     - ring slot 0 of the row (valid when ``lst_keep[0]``)
   * - ``127:64``
     - slot 1
   * - ``191:128``
     - slot 2
   * - ``255:192``
     - slot 3

Entries appear in candidate order: i-clusters ascending, then the visit order
of the design plan, then j ascending. Every row but the list's last is full.
The last beat of a list has ``lst_last`` set and carries the closed row, which
has ``lst_keep = 0`` when the list is empty or its last row already left.

Lane partition ports
--------------------

Every port is registered on both sides of the boundary. All pins lie on the
lane's channel edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered copy of the core reset, synchronous
   * - ``bus_valid``, ``bus_kind``, ``bus_addr``, ``bus_data``
     - in
     - 1, 2, 8, 320
     - lane bus (design plan, section Lane bus)
   * - ``jq_valid``, ``jq_cluster``, ``jq_shift``, ``jq_mask``, ``jq_buffer``, ``jq_self``
     - in
     - 1, 8, 6, 4, 1, 1
     - cluster pair to test: j-cluster, shift {z, y, x}, j valid mask, i-buffer, self pair
   * - ``res_valid``, ``res_mask``, ``res_any``
     - out
     - 1, 16, 1
     - result, ``5 + P`` cycles after ``jq_valid`` at the pins
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 2
     - scan
   * - ``scan_out``
     - out
     - 2
     - scan (0 in the RTL)

A lane accepts a new pair every P cycles and never stalls. An IREC message
writes the i-buffer that ``bus_addr[0]`` names. The dispatcher never loads a
buffer that a queued, in-lane or in-test candidate still uses.

Registers
---------

APB (AMBA 3) with no wait states outside the first ``pclk`` cycles after
``presetn`` (section Release timing): ``apb_pready`` is high in the first
access cycle. The read data and ``apb_pslverr`` are those of the setup cycle
(of the last wait state, for an access that waited), and a write takes effect
at the end of the cycle in which ``apb_pready`` is high. Addresses are byte
addresses of 32-bit registers. An address with ``apb_paddr[1:0]`` not 0 is
unmapped. An unmapped address reads 0 with
``apb_pslverr``, and a write there is ignored with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504C4201
     - block identifier (per revision in section Metal revision)
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` START (write 1); reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` BUSY, ``[1]`` DONE, ``[2]`` LOAD_ERROR, ``[3]`` ABORTED, ``[4]`` CORE_RESET
   * - 0x00C
     - ``ERROR_CAUSE``
     - RO
     - 0
     - ``[4:0]`` causes of the first beat with a load error in the last build
   * - 0x010
     - ``GRID``
     - RW
     - 0
     - ``[3:0]`` NX−1, ``[7:4]`` NY−1, ``[8]`` periodic x, ``[9]`` periodic y, ``[10]`` periodic z
   * - 0x014
     - ``BOX_XY``
     - RW
     - 0xFFFFFFFF
     - ``[15:0]`` BOX_X, ``[31:16]`` BOX_Y
   * - 0x018
     - ``BOX_Z``
     - RW
     - 0x0000FFFF
     - ``[15:0]`` BOX_Z
   * - 0x01C
     - ``RLIST``
     - RW
     - 0
     - ``[15:0]`` buffered cutoff
   * - 0x020
     - ``CREDITS``
     - RW
     - 16
     - ``[9:0]`` receiver depth in beats
   * - 0x024
     - ``STAT_PAIRS``
     - RO
     - 0
     - ``[19:0]`` cluster pairs issued to the lanes
   * - 0x028
     - ``STAT_ENTRIES``
     - RO
     - 0
     - ``[19:0]`` list entries written
   * - 0x02C
     - ``STAT_EMPTY``
     - RO
     - 0
     - ``[19:0]`` entries with an all-zero mask
   * - 0x030
     - ``STAT_VISITS``
     - RO
     - 0
     - ``[19:0]`` visits that advanced
   * - 0x034
     - ``STAT_ISSUE_SPAN``
     - RO
     - 0
     - ``[19:0]`` cycles from the first to the last lane issue, both counted, 0 when the build issued nothing
   * - 0x038
     - ``STAT_BUILD_CYCLES``
     - RO
     - 0
     - ``[19:0]`` cycles from START to the ``lst_last`` beat (to the end of the load for a refused domain), both counted

Reserved bits read 0 and ignore writes. Counters stop at their highest value.

Status
~~~~~~

- BUSY is high from an accepted START write until the ``clk`` side reports
  the build's end (the ``lst_last`` beat, or the end of a refused load) or a
  core reset is seen, and also whenever the ``clk`` side's busy level,
  synchronized to ``pclk``, is high.
- DONE, LOAD_ERROR and ABORTED are sticky and cleared by an accepted START.
  DONE is set at a build's end, LOAD_ERROR with it when the domain was
  refused, and ABORTED when a core reset is seen while BUSY.
- DONE is set at the 4th rising ``pclk`` edge after the ``clk`` edge that ends
  the build's last cycle (the cycle in which the ``lst_last`` beat is on the
  port, or the last cycle of a refused load). It is the 5th edge when the first
  ``pclk`` edge comes too soon after that ``clk`` edge to sample the done
  toggle.
- CORE_RESET is the core reset, synchronized to ``pclk``.
- ``ERROR_CAUSE`` and the statistics are captured at the build's end and held
  until the next one ends. A refused domain reads 0 in every statistic but
  ``STAT_BUILD_CYCLES``. The throughput figure is
  ``1000 * STAT_PAIRS / STAT_ISSUE_SPAN``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while BUSY
     - refused with ``apb_pslverr``; the running build is untouched
   * - START or a write to ``GRID``, ``BOX_XY``, ``BOX_Z``, ``RLIST`` or ``CREDITS`` while BUSY
     - refused with ``apb_pslverr``, register unchanged
   * - the same writes while CORE_RESET is set
     - refused with ``apb_pslverr``
   * - START with ``RLIST*NX > BOX_X``, ``RLIST*NY > BOX_Y`` or ``RLIST > BOX_Z``
     - refused with ``apb_pslverr``; BUSY stays clear (the metal revision's rule is in section Metal revision)
   * - a write to ``CREDITS`` after the first START since the last core reset
     - refused with ``apb_pslverr`` until the next core reset
   * - a write to ``CREDITS`` whose ``[9:0]`` is 0, whatever the other bits
     - refused with ``apb_pslverr``, because no beat could ever leave
   * - a write to a read-only register
     - ignored with ``apb_pslverr``
   * - a write to ``CTRL`` with bit 0 clear
     - completes without ``apb_pslverr`` and starts nothing, also while BUSY or CORE_RESET is set
   * - a tagged beat while a column is open, or an atom beat after a tagged beat
     - load error ``FORMAT``; the domain gets no list
   * - two records for one i-cluster
     - the later one is kept
   * - ``crd_return`` in the cycle a beat takes a credit
     - both count
   * - credits returned before the first START after a core reset
     - counted from cycle 2 after ``rst_n`` rises (section Release timing), and the programmed count is added at that START; a pulse in cycle 0 or 1, or while ``rst_n`` is low, is dropped
   * - a START write within two ``pclk`` cycles of ``rst_n`` asserting
     - may complete without error and be lost; ABORTED and CORE_RESET show it
   * - a START write within two ``pclk`` cycles before ``presetn`` asserts
     - may complete without error and be lost, with no build and STATUS at its reset value
   * - ``rst_n`` asserted while a build's end is still crossing to ``pclk``, so that CORE_RESET is set before the edge at which DONE would be set (section Status)
     - ABORTED is set and that build's DONE is lost
   * - a read of ``STATUS`` or a START whose setup cycle is the first with BUSY low after a build
     - BUSY falls at the same ``pclk`` edge at which DONE is set, also when ``presetn`` alone came during the build, so the read shows DONE and the START is not refused for BUSY and meets no later done event of that build; software needs no wait after BUSY falls
   * - a build whose end reaches ``pclk`` while ``presetn`` holds the register file in reset (up to edge 1 after ``presetn`` rises)
     - never reported: after the reset BUSY and DONE read 0 and the statistics read their reset values
   * - ``presetn`` alone after the credit count was loaded
     - ``CREDITS`` reads its reset value, the ``clk`` side keeps its counter, and ``CREDITS`` writes stay refused until the next core reset
   * - an APB access whose setup cycle is cycle 0 or 1 after ``presetn`` rises
     - waits with ``apb_pready`` low until edge 2, then completes normally (section Release timing)

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - alone
   * - ``rst_n``
     - 40 ``clk`` periods and 4 ``pclk`` periods, whichever is longer (40 ns with ``pclk`` at 100 MHz)
     - aborts the build, drops ``ld_tready`` and ``lst_valid`` at once, empties the ring and returns the credit counter to 0 until the next START loads it; the ``pclk`` side clears BUSY, sets ABORTED if it was BUSY, shows CORE_RESET and refuses START and configuration writes
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns at 100 MHz)
     - returns every register to its reset value and holds ``apb_pready`` low; a running build finishes on its captured configuration, BUSY follows it through the busy level, and its end is reported as usual if DONE is set at edge 2 after ``presetn`` rises or later

After either reset ends, an access in its first cycles is served as the
release timing below gives: an APB access waits until the register file has
left reset, and a load-stream beat waits for ``ld_tready``. After ``rst_n`` ends, ``ld_tready`` stays low until a START.
A reset of one domain never fires a START or a done event in the other. Both
resets must be asserted together at power-up.

Release timing
~~~~~~~~~~~~~~

Edge 0 of a release is the first rising edge of the reset's clock at which
the reset input is high and meets the recovery time of its synchronizer.
Edge n is the n-th rising edge after edge 0, and cycle n is the clock cycle
that ends at edge n, so an input in cycle n is sampled at edge n. A reset that
rises within the recovery window of an edge makes either that edge or the
next one edge 0. These rules hold with ``test_mode`` low.

After ``presetn`` rises, the register file is held in reset at edges 0 and 1
and leaves it in cycle 2. An access phase that starts before cycle 2 is
extended with wait states until then, so ``apb_pready`` is high at edge 2 at
the earliest, also for an access held in its access phase from before edge 0.
An access that waited completes normally, and its write lands or its read
returns the register's value.

.. list-table:: APB access after ``presetn`` rises
   :header-rows: 1

   * - setup cycle
     - wait states
     - ``apb_pready`` high at edge
   * - 0
     - 1 (cycle 1)
     - 2
   * - 1
     - 0
     - 2
   * - 2
     - 0
     - 3
   * - 3
     - 0
     - 4

``crd_return`` is registered by a flop that the synchronized core reset
holds at 0. A pulse in cycle 0 or 1 after ``rst_n`` rises is therefore
dropped, and every pulse from cycle 2 on is counted. A pulse in cycle n is
added to the credit counter at edge n + 1.

ECO revision
------------

The ECO revision (design plan, section ECO revision) differs from the base
revision only as below. Its ports are those of the base revision.

List
~~~~

- A lane result whose merged mask is all zero is dropped and never listed.
  The list is the base revision's list without those entries, in the same
  order, so each i-cluster can have fewer entries than in the base revision.
- Kept entries pack the rows as before, and every row but the last is full.
- A list without a kept entry (an empty domain, or one whose results are all
  dropped) is one beat with ``lst_keep = 0`` and ``lst_last = 1``, under a
  credit. So is the last beat of a list whose kept entries fill their last
  row, also when dropped results come after the last kept entry.
- The cycle timing follows the ECO revision's advance rule in the design
  plan, which the model implements in its ECO mode.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields in the ECO revision
   * - 0x008
     - ``STATUS``
     - RO, ``[5]`` W1C
     - 0
     - ``[0]`` BUSY, ``[1]`` DONE, ``[2]`` LOAD_ERROR, ``[3]`` ABORTED, ``[4]`` CORE_RESET, ``[5]`` DROPPED
   * - 0x028
     - ``STAT_ENTRIES``
     - RO
     - 0
     - ``[19:0]`` list entries written (kept entries)
   * - 0x02C
     - ``STAT_EMPTY``
     - RO
     - 0
     - ``[19:0]`` results dropped because their mask is all zero

For one domain, ``STAT_ENTRIES + STAT_EMPTY`` equals the base revision's
``STAT_ENTRIES`` unless a counter stopped at its highest value.
``STAT_PAIRS`` and ``STAT_VISITS`` read as in the base revision.
``STAT_ISSUE_SPAN`` can read lower where the base revision held an advance
for ring room, and ``STAT_BUILD_CYCLES`` can read lower there too and
wherever the list waits on credits, because the list has fewer beats.

DROPPED is set at the done event of every build whose ``STAT_EMPTY`` is not
0, in the same ``pclk`` cycle as DONE. It stays set through later builds,
because START does not clear it, and is cleared only by a write to
``STATUS`` with bit 5 set or by ``presetn``. Every write to ``STATUS``
completes without ``apb_pslverr``, also while BUSY or CORE_RESET is set, and
has no effect other than that clear. A refused domain and a build with no
dropped result leave DROPPED as it was.

.. list-table:: Requests that meet, ECO revision
   :header-rows: 1

   * - case
     - outcome
   * - a clear (write to ``STATUS`` with bit 5 set) whose access cycle is the cycle of a done event that sets DROPPED
     - DROPPED is 1 after the cycle; the set wins, so no dropped result goes unreported
   * - a read of ``STATUS`` whose setup cycle is the cycle of that done event
     - returns DONE and DROPPED as they were before the event; a read one cycle later returns both set
   * - a clear and START
     - never in one cycle, since both are writes; START leaves DROPPED, and a clear after it clears it
   * - START and a build's done event in one ``pclk`` cycle
     - cannot happen, because BUSY falls at the edge at which DONE is set (section Requests that meet)
   * - ``rst_n`` alone
     - DROPPED keeps its value, and STATUS shows it with CORE_RESET while the reset lasts; a build aborted by the reset has no done event and does not set DROPPED
   * - ``rst_n`` asserted while a build's end is still crossing to ``pclk``
     - ABORTED is set, that build's DONE is lost, and it does not set DROPPED
   * - ``presetn``
     - DROPPED reads 0 from the reset on; a build whose DONE is set at edge 2 after ``presetn`` rises or later sets it as usual
   * - a write to ``STATUS`` with bit 5 clear
     - completes without ``apb_pslverr`` and changes nothing (the base revision answers it with ``apb_pslverr``)

Metal revision
--------------

The metal revision (design plan, section Metal revision) is the ECO revision
with three changes in the register file. Its ports, its list and its cycle
timing are those of the ECO revision, and every register and response that
this section does not name behaves as in the ECO revision.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields in the metal revision
   * - 0x008
     - ``STATUS``
     - RO, ``[5]`` W1C
     - 0
     - ``[0]`` BUSY, ``[1]`` DONE, ``[2]`` LOAD_ERROR, ``[3]`` ABORTED, ``[4]`` CORE_RESET, ``[5]`` DROPPED, ``[6]`` CONFIG_REFUSED, ``[31:7]`` read 0

.. list-table:: ``ID`` by speed grade and revision
   :header-rows: 1

   * - grade
     - revision
     - ``ID``
   * - 1.0 GHz
     - base
     - 0x504C4201
   * - 1.0 GHz
     - ECO
     - 0x504C4201
   * - 1.0 GHz
     - metal
     - 0x504C4203
   * - 1.1 GHz
     - base
     - 0x504C4201
   * - 1.1 GHz
     - ECO, with the metal revision's fixes
     - 0x504C4203

The 1.1 GHz grade's ECO revision carries the ECO's changes and the metal
revision's three fixes in one, so its registers are those of the metal
revision.

START range check
~~~~~~~~~~~~~~~~~

With ``NX = GRID[3:0] + 1`` and ``NY = GRID[7:4] + 1``, and the products
taken in full, the range check refuses a START when

- ``RLIST*NX > BOX_X``, or
- ``RLIST*NY > BOX_Y``, or
- ``GRID[10]`` is 1 (z periodic) and ``RLIST > BOX_Z``.

On an open z axis (``GRID[10]`` = 0) ``RLIST`` may exceed ``BOX_Z``, and
such a START is accepted when the x and y terms hold and nothing else refuses
it. The x and y terms apply whether those axes are periodic or open. A START
that the range check refuses gets ``apb_pslverr``, and BUSY stays clear.

CONFIG_REFUSED
~~~~~~~~~~~~~~

CONFIG_REFUSED (``STATUS[6]``) is sticky and read-only. It is set by a START
(a write to ``CTRL`` with bit 0 set) that the range check refuses while BUSY
and CORE_RESET are both clear in the cycle that decides its ``apb_pslverr``
(the setup cycle, or the last wait state of an access that waited). It reads
1 from the cycle in which that access completes, so the next read of
``STATUS`` returns it.

It is cleared by an accepted START, at the end of its access cycle together
with DONE, LOAD_ERROR and ABORTED, and by ``presetn``, during the reset and
after it. A set and a clear never meet, because they come from different
accesses.

When several refusals apply to one START, only a refusal by the range check
alone counts. A START refused while BUSY or CORE_RESET is set leaves
CONFIG_REFUSED unchanged, also when its range check fails. Every other
refusal leaves it unchanged too: a write to a read-only or unmapped address,
a refused ``CREDITS`` write, and a configuration write while BUSY or
CORE_RESET is set. Reads of ``STATUS`` do not clear it, and a write to
``STATUS`` leaves it as it is whatever its data (bit 5 still clears DROPPED).

.. list-table:: Requests that meet, metal revision
   :header-rows: 1

   * - case
     - outcome
   * - START while BUSY
     - refused with ``apb_pslverr``, the running build is untouched, and CONFIG_REFUSED is unchanged. Its range check passes, because the configuration that a build was accepted with cannot be written until BUSY falls
   * - START with a failing range check while CORE_RESET is set
     - refused with ``apb_pslverr``, and CONFIG_REFUSED is unchanged
   * - START with a failing range check while idle, within two ``pclk`` cycles of ``rst_n`` asserting and before CORE_RESET is set
     - refused by the range check alone, so CONFIG_REFUSED is set
   * - START on an open z axis with ``RLIST > BOX_Z``, the x and y terms holding, while idle
     - accepted, and CONFIG_REFUSED is cleared
   * - an accepted START while CONFIG_REFUSED is set
     - CONFIG_REFUSED reads 0 from the next access on
   * - a write to ``CTRL`` with bit 0 clear
     - completes without ``apb_pslverr``, starts nothing, and CONFIG_REFUSED is unchanged
   * - a write to ``STATUS`` with bit 6 set
     - completes without ``apb_pslverr`` and leaves CONFIG_REFUSED as it is
   * - ``rst_n`` alone
     - CONFIG_REFUSED keeps its value, and STATUS shows it with CORE_RESET while the reset lasts
   * - ``presetn``
     - CONFIG_REFUSED reads 0 from the reset on
