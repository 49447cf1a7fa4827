swansea-plb design plan
=======================

The pair-list builder takes one domain of up to 1,024 atoms on a 256-bit
AXI4-Stream, sorts each grid column by z into clusters of four, and lists every
cluster pair whose atoms can lie within the buffered cutoff (rlist). Four lane
partitions test the 16 atom pairs of each listed cluster pair and return a
16-bit interaction mask with exclusions merged. The list leaves through a
512-entry ring over a credit link, four entries a beat. The core runs at
1.0 GHz (``clk``) and is configured over APB at 100 MHz (``pclk``), which is
asynchronous to ``clk``.

This document is the specification of the block. Ports, registers and the
outcome of colliding requests are in the interface notes (*swansea-plb
interface*). Everything stated here in cycles is part of the port behaviour,
because the force pipelines were verified against the list port's timing, and
the reference model follows it cycle by cycle.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells, synthesized
     - own cells, placed
     - own macros
   * - top
     - ``plb_top``
     - 1
     - 35,998
     - 51,313
     - 12
   * - lane partition
     - ``plb_lane``
     - ``u_lane_0`` to ``u_lane_3``
     - 14,745 each
     - 16,390 each
     - 3 each

The cell counts are measured at TESTERS = 8 and leave out taps and fill (see
*Cell counts*). The first estimates were 18,000 own cells for the top and
19,000 for a lane.

.. list-table::
   :header-rows: 1

   * - unit
     - level, place
     - job
   * - ``plb_loader``
     - top, west
     - stream intake, column beats to the sorter, exclusion records, load errors
   * - ``plb_sorter``
     - top, west
     - two column buffers, 16-key odd-even merge network, cluster cut, boxes, load messages
   * - ``plb_bus``
     - top, west
     - cluster and exclusion memories, i-record reads, lane bus driver
   * - ``plb_dispatcher``
     - top, east
     - bounds and column-table memories, visit generator, box test, survivor queue, lane issue, advance rule
   * - ``plb_compactor``
     - top, east
     - lane result registers, tag queue, prefix sum, ring, row drain, credit counter
   * - ``plb_control``
     - top, east
     - build sequence, configuration capture, status towards ``pclk``
   * - ``plb_regs``
     - top, south (``pclk``)
     - APB register file and its side of the crossings
   * - ``plb_lane``
     - partition
     - coordinate copy, i-record double buffer, pair testers, mask assembly
   * - ``plb_pair_tester``
     - inside ``plb_lane``
     - one atom pair a cycle, three pipeline stages
   * - wrappers
     - both
     - ``plb_sram_256x64``, ``plb_sram_64x256``, ``plb_sram_256x128``, ``plb_sram_256x32``, ``plb_sram_128x64_1r1w``, ``plb_clock_gate``, ``plb_sync``, ``plb_reset_sync``

The package ``plb_pkg`` holds the shared constants. ``plb_pkg::LANE_TESTERS``
is the default of the lane's parameter ``TESTERS`` (pair testers a lane,
accepted 2 to 8), which is never overridden at the instance. A lane takes
``P = ceil(16/TESTERS)`` cycles a cluster pair, so the peak is ``4/P`` cluster
pairs a cycle.

Data formats
------------

Coordinates are unsigned 16-bit fixed point in one unit for all axes. The
periodic box is ``BOX_X``, ``BOX_Y`` and ``BOX_Z`` units long (1 to 65,535),
and every coordinate must lie below its box length. An image shift of
``s`` (−1, 0 or +1) adds ``s * BOX`` to the j coordinate of that axis.
Shifts are coded in two bits, two's complement (``01`` is +1, ``11`` is −1).

A distance is within the cutoff when ``dx*dx + dy*dy + dz*dz <= RLIST*RLIST``,
computed exactly. A difference whose magnitude reaches 65,536 is out of range.

.. list-table:: Stored and transferred words
   :header-rows: 1

   * - word
     - layout
   * - cluster word (one axis)
     - atom ``a`` (0 to 3, in z order) at bits ``16a+15:16a``; padded atoms are 0
   * - box (one axis, in a bounds word)
     - slot ``s`` (0 to 7) at ``32s+31:32s``: min in the low half, max in the high half. The box spans the cluster's valid atoms only; padded atoms are left out.
   * - column-table word
     - ``[7:0]`` first cluster, ``[10:8]`` cluster count (0 to 4), ``[14:11]`` valid mask of the last cluster, rest 0
   * - exclusion word
     - five entries, entry ``e`` at ``24e+23:24e``: j-cluster in ``[7:0]``, mask in ``[23:8]``; ``[127:120]`` is 0. A set mask bit excludes that pair, and entries that name the same j-cluster all apply (their masks are ORed).
   * - ring entry (64 bits)
     - ``[7:0]`` i, ``[15:8]`` j, ``[17:16]`` x shift, ``[19:18]`` y shift, ``[21:20]`` z shift, ``[47:32]`` mask, rest 0
   * - mask bit
     - bit ``4*ia + ja`` is the pair of i atom ``ia`` and j atom ``ja``

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - wrapper
     - written by
     - read by
   * - cluster x, y, z
     - ``fakeram_256x64``
     - 3
     - ``plb_sram_256x64``
     - ``plb_bus`` (load messages)
     - ``plb_bus`` (i-records)
   * - exclusions
     - ``fakeram_256x128``
     - 1
     - ``plb_sram_256x128``
     - ``plb_loader`` through ``plb_bus``
     - ``plb_bus`` (i-records)
   * - bounds x, y, z
     - ``fakeram7_64x256``
     - 3
     - ``plb_sram_64x256``
     - ``plb_dispatcher`` (load messages)
     - ``plb_dispatcher``
   * - column table
     - ``fakeram7_256x32``
     - 1
     - ``plb_sram_256x32``
     - ``plb_dispatcher`` (load messages)
     - ``plb_dispatcher``
   * - ring banks 0 to 3
     - ``fakeregfile_128x64``
     - 4
     - ``plb_sram_128x64_1r1w``
     - ``plb_compactor``
     - ``plb_compactor``
   * - lane coordinate copy x, y, z
     - ``fakeram_256x64``
     - 3 a lane
     - ``plb_sram_256x64``
     - ``plb_lane`` (load messages)
     - ``plb_lane``

Every single-port wrapper has the ports ``clk``, ``enable``, ``write``,
``address``, ``write_data`` and ``read_data``. A read presented in cycle t
(``enable`` high, ``write`` low) gives its data in cycle t+1 only, so every
reader registers it or reads again. The 1R1W wrapper has ``read_enable``, ``read_address``,
``read_data``, ``write_enable``, ``write_address`` and ``write_data`` on one
clock. A read of a word in the cycle after its write returns the new data. A
read and a write of the same word in one cycle never happen.

The macros have no write mask. The fakeram views are typical only, so every
macro arc carries the 10% derate. The project has its own simulation models for all
five macro types (``macros/``), because the kit's models OR each write into the
old word and some ship only a stub.

Capacity follows from the memories: 256 clusters after padding and 256 columns.
A domain of 1,024 atoms fits only when every column holds a multiple of four
atoms.

Grid, clusters and the half shell
---------------------------------

The domain is cut into a grid of ``NX`` by ``NY`` columns (1 to 16 each,
``NX*NY`` at most 256). Column ``c = cy*NX + cx`` holds the atoms with
``floor(x*NX/BOX_X) = cx`` and ``floor(y*NY/BOX_Y) = cy``, and columns arrive in
order of c. This grouping is the integrator's duty and is not checked. The
reach of the half shell is one column, so a START is refused unless
``RLIST*NX <= BOX_X``, ``RLIST*NY <= BOX_Y`` and ``RLIST <= BOX_Z``. The metal
revision keeps the last term only on a periodic z axis (section Metal
revision).

Clusters are numbered in stream order. A column of n atoms gives
``ceil(n/4)`` clusters, numbered on from the previous column. Inside a column the
atoms are ranked by z, ties by stream position, and rank r goes to cluster
``first + r/4`` as atom ``r mod 4``. The last cluster of a column has valid
mask ``(1 << (n mod 4)) - 1`` when n is not a multiple of four, and 1111
otherwise. Padded slots never set a mask bit.

Each i-cluster is visited against these (column, shift) pairs, in this order,
and a visit whose column is empty is dropped:

#. its own column at shift (0, 0, 0), keeping candidates j >= i (the self visit);
#. if z is periodic, its own column at z shift +1, keeping every candidate;
#. the forward columns at offsets (+1, 0), (−1, +1), (0, +1) and (+1, +1) in
   (cx, cy), each at z shifts −1, 0 and +1 if z is periodic and at 0
   otherwise. An offset that leaves the grid wraps on a periodic axis, with the
   matching x or y shift (+1 past the high edge, −1 past the low edge), and is
   skipped on any other axis.

A visit has up to four candidates, the clusters of its column in order. For the
self pair (j = i at zero shift) only the upper triangle ``ja > ia`` is tested.
Every atom pair within rlist at any image is then listed exactly once, and the
model checks this against a brute-force search over all pairs and images.
Exclusions apply at every shift.

Load
----

START is accepted in ``clk`` cycle s (the cycle in which the START detector
fires). The configuration is captured at the end of s and ``ld_tready`` is high
from s+1. A beat is accepted in a cycle where ``ld_tvalid`` and ``ld_tready``
are high.

Beats:

- An atom beat (``ld_tuser[0]`` low) carries up to four atoms in slots 0 to 3,
  a slot being present when its eight ``ld_tkeep`` bits are set. Slot s is
  ``ld_tdata[64s+63:64s]``, with x in ``[15:0]``, y in ``[31:16]`` and z in
  ``[47:32]``; ``[63:48]`` is ignored. Present slots
  must be a prefix of the beat, every beat but a column's last (``ld_tlast``)
  must carry four atoms, and an empty column is one beat with no slot present.
  Each atom beat with at least one atom also writes an empty exclusion record
  for its cluster.
- A tagged beat (``ld_tuser[0]`` high) carries two exclusion records, record 0
  in ``ld_tdata[127:0]`` (present when ``ld_tkeep[15:0]`` are all set) and
  record 1 in ``ld_tdata[255:128]``. A record is the i-cluster in ``[7:0]``
  and the five exclusion entries in ``[127:8]``. The loader writes each
  present record over the i-cluster's word, one record a cycle, so
  ``ld_tready`` is low in the cycle after a tagged beat. A later record for
  the same i-cluster replaces an earlier one. ``ld_tlast`` is ignored on a
  tagged beat.
- ``ld_tuser[1]`` marks the last beat of the domain. ``ld_tready`` stays low
  after it until the next START.

The sorter holds two column buffers of 16 atoms. The loader fills one while the
sorter works on the other. A column's beats go to one buffer, and the next column
takes the other. ``ld_tready`` is high in cycle t+1 exactly when the load is
running, no tagged beat and no last beat was accepted in t, and either a tagged
beat has been accepted since START or the buffer for the next atom beat is free
in t+1. A buffer that is released in cycle t is free in t+1.

A column whose last beat is accepted in cycle c is taken by the sorter in cycle
``T = max(c + 1, R + 1)``, where R is the cycle in which the sorter released
the previous column's buffer. With n clusters in the column and
``n' = max(n, 1)``:

.. list-table:: Sorter stages
   :header-rows: 1

   * - cycle
     - step
   * - T to T+4
     - network, two comparator layers a cycle (10 layers for 16 keys)
   * - T+5+k
     - cluster k read out of the buffer (k = 0 to n−1); the buffer is released in ``T+4+n'``
   * - T+6+k
     - box of cluster k
   * - T+7+k
     - CLUSTER message for cluster k presented to ``plb_bus``
   * - T+7+n
     - COLUMN message (the column-table word) presented to ``plb_bus``

The network sorts 20-bit keys {z, stream position in the column}, so every key
is distinct. Positions past the column's atom count get z = 65,535, which sorts
them last. The network is Batcher's odd-even merge sort (Knuth, *The Art of
Computer Programming*, vol. 3, section 5.3.4).

``plb_bus`` writes the coordinates of each CLUSTER message into the cluster
memories in the cycle it is presented and drives the message onto the lane bus
in the next cycle. The lanes write their coordinate copies, and the dispatcher
builds the bounds words and writes the column table from the same messages.

Bounds word w holds the boxes of clusters 4w to 4w+7 (slots 0 to 7), so a
column's boxes always come from one word. The dispatcher keeps the boxes of two
groups of four clusters beside the memories and writes word w once, when the box
of cluster 4w+7 arrives, or at the end of the load.

The load ends in cycle x, the first cycle in which the last beat was accepted
at least three cycles earlier and the sorter's last COLUMN message was
presented in an earlier cycle. If no load error was raised, ``plb_control``
presents the PARAM message in x, which reaches the dispatcher's and lanes'
bus registers at the end of x+1. The dispatcher writes the last one or two
bounds words in x+2 and x+3 and presents its first column-table read in x+4.
A load error ends the build in x without PARAM and without any list beat.

Load errors
~~~~~~~~~~~

A domain is refused, with a sticky error cause and no list, on any of these:

.. list-table::
   :header-rows: 1

   * - cause bit
     - name
     - condition
   * - 0
     - ``COLUMN_ATOMS``
     - a fifth beat in a column, also one with no atom, so a column of 16 atoms ends on its fourth beat
   * - 1
     - ``CLUSTERS``
     - a cluster beyond the 256th
   * - 2
     - ``COLUMNS``
     - more columns than ``NX*NY``, or fewer when the last beat arrives
   * - 3
     - ``EXCLUSION_RANGE``
     - a record whose i-cluster, or whose j-cluster of an entry with a nonzero mask, is not below the domain's cluster count
   * - 4
     - ``FORMAT``
     - a slot or record partly kept, present slots not a prefix, a short beat that is not a column's last, or an atom beat after a tagged beat

After an error the rest of the domain is accepted and discarded unchecked, so
``ERROR_CAUSE`` holds the causes of the first beat with an error, including the
range check of that beat's records. Nothing from the error beat on reaches the
sorter or the exclusion memory, so ``ld_tready`` then drops only in the cycle
after a tagged beat and after the last beat.

Build
-----

Lane bus
~~~~~~~~

The lane bus runs from ``plb_bus`` in the west strip through the horizontal
channel to the dispatcher at the east mouth, with a register at each end.

.. list-table::
   :header-rows: 1

   * - kind (``bus_kind``)
     - phase
     - ``bus_addr``
     - ``bus_data``
   * - 0 CLUSTER
     - load
     - cluster
     - ``[191:0]`` cluster words x, y, z (64 bits each, x lowest); ``[287:192]`` box: x min, x max, y min, y max, z min, z max (16 bits each, from the low end)
   * - 1 COLUMN
     - load
     - column
     - ``[31:0]`` column-table word
   * - 2 IREC
     - build
     - ``[0]`` i-buffer
     - ``[191:0]`` i-cluster words; ``[311:192]`` its exclusion entries; ``[315:312]`` its valid mask
   * - 3 PARAM
     - end of load
     - 0
     - ``[31:0]`` RLIST squared; ``[47:32]`` BOX_X; ``[63:48]`` BOX_Y; ``[79:64]`` BOX_Z

Visit generator
~~~~~~~~~~~~~~~

The generator walks the columns in order. For column c it reads the column
table (the header read), and one cycle after the data arrives it either moves to
column c+1 (empty column) or walks the visits of the column's i-clusters. So an
empty column costs two cycles. For every visit it reads the column table at
the visit's column in one cycle, and one cycle later pushes the visit into the
four-entry visit queue, or drops it if the column is empty. A visit read is
presented only when the queue's count plus the visit read of the previous
cycle is below four. Header reads wait for nothing. After a column's last visit
read, the next column's header read is presented in the next cycle. The close
rule sees the generator done from the cycle after its last visit is pushed or
dropped. When the last column is empty, it sees it done from h+3 instead, h
being the cycle of that column's header read.

Advance rule
~~~~~~~~~~~~

The head of the visit queue has its bounds word on the macros' outputs in
cycle k when its read was presented in k−1. In such a cycle the dispatcher
advances (commits the head to the box test) exactly when all three hold:

- ring: ``S - rel + 4 <= 512``, where S is the registered count of ring slots
  that are occupied, in flight or padding, and ``rel`` is the number of
  candidates that the registered box-test result (BT3) rejects this cycle;
- survivor queue: ``Nq + surv + 4*(BT1 + BT2) + 4 <= 32``, where Nq is the
  registered count of the 32-entry survivor queue, ``surv`` the survivors in
  BT3, and BT1 and BT2 count the visits in the first two box-test stages;
- i-buffer: if the head is the first visit of a new i-cluster, the i-buffer it
  will load has no outstanding candidate (its registered count is 0).

A candidate is outstanding from its visit's advance until it is rejected at BT3
or its result reaches the compactor's input register. Each new i-cluster takes
the other of the two i-buffers, starting with buffer 0.

In cycle k the dispatcher presents the bounds address of the queue's second
entry if it advances and the head's address again if it does not, and no read
when that entry does not exist. A visit that reaches the head without having
been presented is presented in the cycle after. S counts +4 for an advance,
−``rel``, −4 for each row drained and + the padding of a closed row.

Box test and issue
~~~~~~~~~~~~~~~~~~

For a visit that advances in cycle k:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - k−1
     - bounds read (the visit's candidate issue)
   * - k
     - advance; gaps ``max(0, jmin' - imax, imin - jmax')`` per axis registered (BT1); i-record request registered if the visit is the first of its i-cluster
   * - k+1
     - squared gaps (BT2)
   * - k+2
     - sum and compare with RLIST squared, survivor mask (BT3)
   * - k+3
     - survivors written into the survivor queue in candidate order; rejects released
   * - k+4
     - earliest lane issue

The i box comes from the self visit's own bounds word and is kept for the
cluster's later visits. A candidate survives when it exists (index below the
column's count), is not below i in the self visit, and its box distance is
within rlist.

In each cycle the issue logic takes survivors from the queue head to the lanes
in rotating order, starting at the lane after the last one issued, and stops at
the first lane that is still busy or when the queue is empty. A lane is busy for
P cycles after an issue, so several survivors can issue in one cycle. Each
issue pushes its tag (i, j, shift, i-buffer) into the compactor's tag queue.

Lane
~~~~

For a survivor issued in cycle Q:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - Q
     - ``jq_*`` output register loaded (top)
   * - Q+1
     - ``jq_*`` input register loaded (lane)
   * - Q+2
     - coordinate-copy read; exclusion match and allowed mask registered
   * - Q+3
     - j words shifted by the image and registered
   * - Q+4+p to Q+6+p
     - pass p (0 to P−1) in the testers: difference, square, sum and compare
   * - Q+6+P
     - ``res_*`` output register valid (lane)
   * - Q+7+P
     - ``res_*`` input register valid, entries written to the ring (top)

Pass p tests pair indices ``p*TESTERS`` up to ``p*TESTERS + TESTERS - 1``
(bit ``4*ia + ja``). An i-record requested at the end of cycle k reads the
cluster and exclusion memories in k+1, is on the lane bus in k+3 and is in the
lane's i-buffer from k+5, ahead of its first use at Q+2 >= k+6.

The lane returns ``res_valid``, the merged ``res_mask`` and ``res_any``
(mask nonzero) in one cycle. A mask bit is set when the pair is within rlist,
both atoms are valid, the pair is not excluded and, for the self pair, ja > ia.

Candidate issue to ring write takes ``12 + P`` cycles without contention.

.. list-table:: Latency from the bounds read to the ring write
   :header-rows: 1

   * - TESTERS
     - P
     - cycles (limit 20)
   * - 2
     - 8
     - 20
   * - 4
     - 4
     - 16
   * - 8
     - 2
     - 14

Compactor and list port
~~~~~~~~~~~~~~~~~~~~~~~

Results issued in one cycle arrive in one cycle, and the compactor takes them
in the lanes' rotating order from its own pointer, which moves as the issue
pointer did. Each cycle's results get consecutive ring slots from the write
pointer. Slot n is bank ``n mod 4``, word ``(n/4) mod 128``.

A row drains in cycle d when it is full, or closed at the end of the list, and
the credit counter is above zero. A row is full, or closed, from the cycle after
its last entry is written or it is closed. The read is presented in d, the
counter drops by one, S drops by four, and the beat is on ``lst_*`` in d+2.
Entries of a beat whose ``lst_keep`` bit is low read as 0, and every ``lst_*``
output is 0 while ``lst_valid`` is low, except from the fall of ``rst_n`` to the
first rising ``clk`` edge after it. ``lst_valid`` falls with ``rst_n``, and
``lst_data``, ``lst_keep`` and ``lst_last`` are cleared at that edge. A
``crd_return`` pulse in cycle c adds one credit at the end of c+1.

The list closes in the first cycle e in which the generator is done, the visit
queue, box test and survivor queue are empty, the tag queue is empty and no
result is in the input registers. A partly filled row is then closed, with its
``lst_keep`` and four minus its entries added to S as padding. If the last row
is full or the list is empty, an empty row with ``lst_keep = 0`` is closed
instead, once S has room for four. Either way the closed row carries
``lst_last``, and the build ends in the cycle that beat is on the port. A
START is refused while a build runs, so the ring holds one list at a time.

Credits are loaded with the programmed count at the first START after
``rst_n`` and kept across later builds.

Clocks, resets and modes
------------------------

- ``clk`` enters on the south edge. The top tree drives the top's registers,
  the 12 top macros and the four lane clock pins. Each lane builds its own tree,
  and the top balances to the lane registers by the lane view's latency.
- ``pclk`` drives only ``plb_regs`` and its side of the crossings.
- Each top SRAM clock pin has a buffer of its own. From base revision 1.3 the
  buffer hangs at the tree level where the SRAM is clocked no later than the
  mean of the registers that feed its inputs, one to three levels above the
  nearest register leaf and never across a clock gate. Hung on the leaf, the
  ring banks had been clocked 28 to 74 ps after their writers and took most of
  the top's hold buffers. The earlier clock costs setup into the SRAM inputs
  and hold on the read paths, which both keep their margins (run record
  *Base revision 1.3*).
- Each reset asserts asynchronously and deasserts through its own two-flop
  ``plb_reset_sync``. All other registers reset synchronously. ``test_mode``
  bypasses the reset synchronizers. The bypass is an instance of the kit's
  AND-OR cell (AO22) with an inverter on ``test_mode``, because a mux left to
  synthesis came out as an OA222 whose hazard term passed the raw reset with
  ``test_mode`` low. The lanes take a registered copy of the ``clk`` reset,
  registered again on the lane side.
- Every unit and every lane has a unit-level gate (``plb_clock_gate``) whose
  enable is forced on while the unit is in reset. Synthesis infers gates from
  register enables below it.
- Modes: ``func``, and ``shift`` (``scan_en = 1``, ``test_mode = 1``, both
  clocks at 100 MHz).

Crossings
~~~~~~~~~

Every crossing is a two-flop ``plb_sync`` on a toggle or a level, or data held
steady behind one. The synchronizer flops have no reset, so they follow their
source through either reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - START toggle
     - ``pclk`` to ``clk``
     - toggle synchronizer and detector
   * - configuration words
     - ``pclk`` to ``clk``
     - held from START until the build ends, captured at START
   * - done toggle
     - ``clk`` to ``pclk``
     - toggle synchronizer and detector
   * - busy level
     - ``clk`` to ``pclk``
     - level synchronizer
   * - statistics and error cause
     - ``clk`` to ``pclk``
     - held from the end of the build until the next START, captured at the done event
   * - core reset level
     - ``clk`` to ``pclk``
     - level synchronizer
   * - APB reset level
     - ``pclk`` to ``clk``
     - level synchronizer
   * - credits loaded
     - ``clk`` to ``pclk``
     - level synchronizer, so CREDITS stays locked through ``presetn`` alone

A toggle detector reloads its last-seen value from its synchronizer while its
own domain or the other domain is in reset, so a reset of either side never
fires an event.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - made up of
   * - ``rst_n``
     - 40 ``clk`` periods and 4 ``pclk`` periods, whichever is longer (40 ns with ``pclk`` at 100 MHz)
     - synchronizer (2), lane copy (2), lane gate latch and gated edge (2), ``pclk`` side sees the level (3 ``pclk`` periods)
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns at 100 MHz)
     - synchronizer (2), register reset edge (1), ``clk`` side sees the level (3 ``clk`` periods)

Scan
~~~~

Full scan with nine chains at the top. Chains 0 to 7 run on ``clk``. Chain
2l+c enters lane l's chain c and continues through a share of the top's ``clk``
registers. Chain 8 runs on ``pclk``. Scan flops are swapped in and stitched by
location after the first placement. At the top the chains are ordered again
once the clock tree stands, leaf by leaf, so that neighbours in a chain share
a clock leaf wherever they can (run record *Top area recovery*). The RTL holds
the scan ports with their outputs tied low.

Sizes and margins
-----------------

Outlines come from the synthesized netlists, each flop counted at the area of
its scan twin, and from the macros' LEF areas. The placed cell area grows by
taps, repair buffers, the clock tree and hold buffers, so the cell area is
scaled by a growth allowance measured on the first placements.

.. list-table::
   :header-rows: 1

   * - level
     - cells with scan (um2)
     - growth
     - macros (um2)
     - target
     - core
   * - lane (TESTERS 8)
     - 2,367.1
     - 1.15
     - 2,106.7 (3 x 702.2)
     - 54%
     - 8,942 um2, 115.8 x 77.2 um at 3:2
   * - top (own area)
     - 6,271.2
     - 1.30
     - 9,654.2
     - 52%
     - 34,244 um2 of own area; with the lane block, 376.5 x 188.5 um at 2:1

The top's growth is the measured 1.21 of its first placement plus about 0.08
for its tree and hold buffers, which took the lane from 51.3% to 52.9%
between placement and routing.

The lane block is 245.8 x 168.6 um with 12 um channels. The horizontal channel
gives 750 east-west tracks on M2, M4 and M6 at its busiest cut, against about
490 port wires near the east mouth: 331 of lane bus, 84 of issue and 72 of
results. The placed top's global route uses 619 tracks there with no overflow.

The list loop runs from the registered counts through the advance decision to
the bounds macros' address pins. Of the 1,000 ps period, 30 ps go to setup
uncertainty and 55 ps to the macro's setup with its 10% derate, and the 5%
derates take about 45 ps of a path of that length. The loop must then leave
60 ps for the ECO's dropped-entry term, so the logic and wire of the loop must
fit in about 810 ps.

Cell counts
-----------

Cells are counted on the final base layouts, built from commit ``b5d814d``, whose
layout is that of commit ``7afcf43``: the lane after fill and the top after its
last repair stage. Synthesized counts come from the flat netlists that layout
starts from. Placed counts leave out taps and fill, which are given apart, and
macros. Every figure of this section but the split by unit comes from the cell
report (``make cells``, written to ``reports/cells.txt`` of each level).

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - taps
     - fill
     - macros
   * - lane, each
     - 14,745
     - 16,390
     - 1,230
     - 136,360
     - 3
   * - top, own
     - 35,998
     - 51,313
     - 4,030
     - 370,762
     - 12 and 4 lanes
   * - all levels (top and four lanes)
     - 94,978
     - 116,873
     - 8,950
     - 916,202
     - 24

The requirements' figure of about 94,000 placed cells matches the synthesized
total only. Placed, the design holds 116,873 cells, 24% more. The layouts of
commit ``ad3ae0c``, before hold repair was reworked (run record *Hold buffers
at both levels*), held 124,482, 32% more.

Top by unit
~~~~~~~~~~~

The flat netlist names few combinational cells by their unit, so the split
below comes from a hierarchical synthesis of the RTL of commit ``ad3ae0c``
with the production settings. Only ``plb_regs`` has changed since (commit
``77e2eb6``, see *RTL freeze*), and the flat netlist went from 36,038 to 35,998
cells. Grouped again on the RTL of commit ``77e2eb6``, the sum of units rose by
64 cells (0.2%) and ``plb_regs`` by 4. In the first column, logic is optimized
across the unit borders and then grouped back into the units, which keeps the
total within 0.3% of the flat netlist. The cells left at the top are mostly
inverters on unit borders (1,324 of 1,863), which the grouping gives to no
unit. The second column builds every unit apart, with nothing optimized
across its borders.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, grouped
     - registers
     - cells, built apart
   * - ``plb_loader``
     - 785
     - 302
     - 1,214
   * - ``plb_sorter`` without its network
     - 5,091
     - 1,836
     - 5,601
   * - ``plb_sort_network``
     - 7,237
     - 1,540
     - 7,438
   * - ``plb_bus`` with its memory wrappers
     - 1,148
     - 333
     - 1,040
   * - dispatcher box test (``plb_box_test``)
     - 8,564
     - 1,096
     - 8,900
   * - dispatcher survivor queue (``plb_rank_queue``)
     - 1,508
     - 880
     - 2,022
   * - dispatcher bounds writer
     - 838
     - 778
     - 2,027
   * - dispatcher visit generator
     - 893
     - 311
     - 972
   * - dispatcher lane issue
     - 666
     - 151
     - 708
   * - rest of ``plb_dispatcher``, with its memory wrappers
     - 1,929
     - 181
     - 906
   * - compactor tag queue (``plb_rank_queue``)
     - 1,309
     - 752
     - 1,865
   * - rest of ``plb_compactor``, with the ring wrappers
     - 2,079
     - 426
     - 1,902
   * - ``plb_regs``
     - 1,439
     - 311
     - 1,709
   * - ``plb_control``
     - 590
     - 273
     - 783
   * - reset synchronizers
     - 12
     - 4
     - 8
   * - top module (lane resets, port gating, border inverters)
     - 1,863
     - 4
     - 24
   * - sum of units
     - 35,951
     - 9,178
     - 37,119
   * - flat netlist, commit ``ad3ae0c``
     - 36,038
     - 9,178
     - 36,038

The register column leaves out the 562 clock gates (556 inferred, six
instantiated). Most of the top's cells lie in three places:

- the sorter with its network, 12,328 cells (34%), of which 3,376 are
  registers (the two column buffers and the network's pipeline);
- the box test, 8,564 cells (24%), which tests four candidate boxes a cycle
  against the i-cluster's box and the cutoff;
- the two rank queues, 2,817 cells with 1,632 registers.

The lane splits the same way into its eight pair testers, 10,306 cells (1,267
to 1,310 each, 1,144 registers in all), and the rest of the lane, 4,439 cells
with 1,396 registers and 89 clock gates. That sum equals the flat netlist's
14,745. Built apart, the testers take 12,125 cells and the rest 3,388.

Base revision 1.1 (*RTL freeze*) was measured the same way against the RTL of
release 1.0: both through the production synthesis script with every module
kept and logic optimized across the borders (``tools/unit_cells.tcl``, summed
by ``scripts/unit_cells.py``, macros and the lane partitions apart).

.. list-table:: Cells by unit, grouped, release 1.0 and base revision 1.1
   :header-rows: 1

   * - unit
     - release 1.0
     - base 1.1
     - change
   * - ``plb_compactor`` (ring wrappers with their write data, tag queue, counters)
     - 3,385
     - 3,481
     - +96
   * - ``plb_dispatcher`` (box test, queues, generator, issue)
     - 14,455
     - 14,480
     - +25
   * - ``plb_sorter`` with its network
     - 12,340
     - 12,363
     - +23
   * - ``plb_bus``, ``plb_loader``, ``plb_regs``, ``plb_control``, reset synchronizers
     - 3,992
     - 3,981
     - −11
   * - top module
     - 1,843
     - 1,852
     - +9
   * - sum
     - 36,015
     - 36,157
     - +142

The compactor's change is the per-bank rank behind each tag select, which the
grouping puts into the ring wrappers (282 to 382 cells), and the second
popcount. The dispatcher's is the release register and its copy of the count;
inside it the grouping moved about 860 cells between the box test and the
dispatcher's own logic, with the new port between them. The sorter, bus,
loader and register file did not change; their differences, up to 23 cells,
are the spread of two builds. The placed netlist names few cells by unit, so
placed cells are given by kind (*Growth in layout*, run record *Base revision
1.1*), not by unit.

Growth in layout
~~~~~~~~~~~~~~~~

Kinds come from instance name prefixes and masters. A synthesized cell keeps
its name through layout, so it is found by name in the netlist, and a cell of
another name must match one of the prefixes below or the report fails.

.. list-table::
   :header-rows: 1

   * - kind
     - lane
     - top
   * - synthesized, in the netlist
     - 14,745
     - 35,998
   * - synthesized, removed in layout
     - 159
     - 698
   * - synthesized, unchanged
     - 7,438
     - 17,285
   * - synthesized, resized or threshold swapped
     - 4,608
     - 8,841
   * - synthesized, swapped to a scan flop
     - 2,540
     - 9,174
   * - timing repair buffers (``rebuffer``, ``split``)
     - 120
     - 7,201
   * - timing repair inverters (``rebuffer``, ``split``)
     - 364
     - 0
   * - logic rebuilt by timing repair (``remap``)
     - 133
     - 858
   * - hold buffers (``hold``)
     - 724
     - 5,473
   * - design-rule buffers (``load_slew``, ``max_length``, ``max_cap``, ``wire``)
     - 0
     - 946
   * - port buffers (``input``, ``output``)
     - 372
     - 584
   * - clock tree buffers (``clkbuf``)
     - 91
     - 492
   * - SRAM clock buffers (``sram_clock``)
     - 0
     - 16
   * - clock gates added
     - 0
     - 0
   * - tie cells
     - 0
     - 443
   * - placed
     - 16,390
     - 51,313
   * - added in layout
     - 1,804
     - 16,013
   * - placed over synthesized
     - 1.11
     - 1.43

At the top, hold buffers and timing repair buffers make up 12,674 of the
16,013 cells added. On the layouts of commit ``ad3ae0c`` the top added 19,975
cells, 9,452 of them hold buffers, and each lane 2,592, with 1,538 hold buffers.

Each hold buffer is followed forward through buffers to the pins its chain
ends on. Where a chain ends on pins of several kinds, it takes the first of:
macro pin, output port, clock gate, register, logic.

.. list-table:: Hold buffers by endpoint
   :header-rows: 1

   * - endpoint
     - lane
     - top
   * - ``fakeram_256x64`` address, write data, write enable
     - 22, 277, 0
     - 0, 184, 0
   * - ``fakeram_256x128`` address, write data, write enable
     -
     - 8, 85, 1
   * - ``fakeram7_64x256`` address, write data
     -
     - 0, 301
   * - ``fakeram7_256x32`` address, chip enable, write data, write enable
     -
     - 20, 2, 19, 5
   * - ``fakeregfile_128x64`` read address, read enable, write address, write data, write enable
     -
     - 20, 5, 36, 23, 2
   * - lane ports
     -
     - 0
   * - register D
     - 225
     - 1,412
   * - register SI
     - 145
     - 2,024
   * - clock gate enable
     - 0
     - 0
   * - logic
     - 55
     - 1,326
   * - output port
     - 0
     - 0
   * - total
     - 724
     - 5,473

SRAM inputs take 711 of the top's hold buffers and 299 of the lane's, against
4,923 and 399 on the layouts of commit ``ad3ae0c``, where the bounds memories'
write data alone took 3,093. The largest group at the top is now the scan
inputs. The chains are stitched by location before the clock tree exists, so
neighbours in a chain can sit on different clock-gate branches.

Base revision 1.2 removes most of the top's growth at its causes (run record
*Top area recovery*): the timing-driven placement no longer buffers while its
cells are spread, hold repair pads only the ends that miss its margin, the
chains are ordered by clock leaf once the tree stands, and the last repair
stage takes out the hold buffers that the extracted wires show to be in
excess. The top then places 45,097 cells, 1,653 of them hold buffers (88 on
scan inputs), against 52,312 and 5,626 in release 1.1.

RTL freeze
----------

The RTL is frozen from commit ``aef3848``. That commit holds the one change that
the first full pass through layout and sign-off asked for: the reset
synchronizers' test bypass as kit cells, after the crossing check of the routed
top failed 995 paths from ``presetn`` and 731 from ``rst_n`` through the OA222
that synthesis had made of the mux. Every later RTL change needs a reason from
a report, a review or a failing test, and its commit names it.

The outlines were fixed at the same point, from the frozen RTL's synthesized
areas (flops at their scan twins' area) and the growth allowances of *Sizes
and margins*. The core area is (cells x growth + macros) / utilization, plus
the lane block at the top, which counts four lane dies (36,616.2 um2). Its
height is the square root of that area over the aspect ratio, and its width
the height times the aspect ratio. The height is then rounded up to whole rows
of 0.27 um and the width to whole sites of 0.054 um.
The die adds a 0.54 um ring on every side.

- Lane: (2,367.1 x 1.15 + 2,106.7) / 0.54 = 8,942.4 um2 at 3:2.
- Top: (6,207.6 x 1.30 + 9,654.2) / 0.52 + 36,616.2 = 70,701.1 um2 at 2:1.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells (um2)
     - macros (um2)
     - core
     - die
   * - lane
     - 2,367.1
     - 2,106.7
     - 115.83 x 77.22 um, 8,944.4 um2
     - 116.91 x 78.30 um, 9,154.1 um2
   * - top
     - 6,207.6
     - 9,654.2
     - 376.06 x 188.19 um, 70,770 um2
     - 377.14 x 189.27 um, 71,380 um2

One RTL change came after sign-off of the base revision. Commit ``77e2eb6``
holds ``apb_pready`` low in ``plb_regs`` until the register file leaves reset,
because an access set up in the cycle in which ``presetn`` rose completed while
the register file was still in reset, and a write was lost without
``apb_pslverr`` (design review, *Signed-off base revision*, case B1). The top's
flat netlist went from 36,038 to 35,998 cells, and the outlines were kept.

Base revision 1.1 changes the RTL once more, with the ECO's sign-off record as
its reason: the functional ECO of release 1.0 added 661 top cells against its
budget of 250, because the routed base shared logic between what the ECO
changes and what it keeps (run record *ECO revision: list loop closure and
cell budget*, attempts 1 to 3). The ring's tag select shared its second mux
level between banks 0 and 2 and between banks 1 and 3, the prefix sum fed
both the tag queue's pop count and the ring write, and the BT3 release count
fed the ring term as well as the i-buffer counts. Each is now kept apart:

- ``u_compactor.kept_q``, a register of its own beside ``res_valid_q``, kept
  through synthesis, marks the results that take ring slots. In the base
  revision it loads ``res_valid``, since every valid result is kept. The ring
  write reads it alone: the ranking, the ring slots, the masks, the write
  pointer's step and ``STAT_ENTRIES`` (``kept_count``). The tag queue's pop
  count, the lane pointer and the i-buffer releases take ``result_count``, a
  popcount of ``res_valid_q`` of their own.
- Each ring bank has its own tag index, a kept net (``g_bank[b].tag_index``),
  and its own select of the tag queue's four heads. The index is the rank of
  the kept result that the bank's slot takes. A cycle's results come from
  consecutive lanes from the lane pointer (*Compactor and list port*), so in
  the base revision kept result n has rank n, and every bank reads the tag
  that it read before.
- ``u_dispatcher.ring_release_q``, a 4-bit register of its own, kept through
  synthesis, loads what ``stage3_release_count`` loads, from the box test's
  new internal port ``stage2_release_count``. The ring term and the S update
  read it; the i-buffer counts still read ``stage3_release_count``.

The top's ports, its function and its cycle timing are unchanged, and the
locked testbench and cases pass on the new RTL. A functional ECO now changes
the inputs of ``kept_q`` and ``ring_release_q`` and the register file, and
copies no base logic. The readiness costs 185 synthesized cells (35,998 to
36,183, sign-off's count) and 999 placed cells (51,313 to 52,312, most of them
repair and hold buffers of a new placement), and the list loop keeps +121.9 ps
at SS on extracted wires, against the 60 ps that it must keep for the ECO
(*Top by unit*, *Advance rule and S*; run record *Base revision 1.1*). The
outlines were kept.

Module ports
------------

All ``clk`` units take ``clk``, ``rst_n`` (synchronous, active low) and
``scan_en`` (to the test pin of their clock gate). Ports named ``cfg_*`` come
from ``plb_control`` and stay fixed during a build.

.. list-table:: ``plb_loader``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - START accepted (one cycle)
   * - ``cfg_columns``
     - in
     - 9
     - ``NX*NY``
   * - ``ld_tdata``, ``ld_tkeep``, ``ld_tuser``, ``ld_tlast``, ``ld_tvalid``
     - in
     - 256, 32, 2, 1, 1
     - stream
   * - ``ld_tready_q``
     - out
     - 1
     - registered ready (the top ANDs it with ``rst_n``)
   * - ``beat_valid``, ``beat_buffer``, ``beat_index``, ``beat_atoms``, ``beat_count``, ``beat_last``
     - out
     - 1, 1, 2, 192, 3, 1
     - atom beat to the sorter's buffer (atom a at ``48a+47:48a``: x, y, z from the low end); ``beat_last`` ends the column
   * - ``buffer_release``, ``buffer_released``
     - in
     - 1, 1
     - the sorter frees that buffer this cycle
   * - ``exclusion_write``, ``exclusion_address``, ``exclusion_data``
     - out
     - 1, 8, 128
     - write to the exclusion memory
   * - ``load_last``
     - out
     - 1
     - the last beat was accepted (one cycle)
   * - ``error_cause``
     - out
     - 5
     - sticky since START
   * - ``clusters``
     - out
     - 9
     - clusters so far (0 to 256)

.. list-table:: ``plb_sorter``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``beat_*``
     - in
     -
     - from the loader
   * - ``buffer_release``, ``buffer_released``
     - out
     - 1, 1
     - buffer freed
   * - ``message_valid``, ``message_kind``, ``message_address``, ``message_data``
     - out
     - 1, 2, 8, 320
     - CLUSTER and COLUMN messages
   * - ``busy``
     - out
     - 1
     - a column is held or a message is still to come

.. list-table:: ``plb_bus``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``message_*``
     - in
     -
     - from the sorter
   * - ``exclusion_*``
     - in
     -
     - from the loader
   * - ``param_valid``, ``param_data``
     - in
     - 1, 80
     - PARAM message from ``plb_control``
   * - ``irecord_valid``, ``irecord_cluster``, ``irecord_buffer``, ``irecord_mask``
     - in
     - 1, 8, 1, 4
     - i-record request (registered in the dispatcher)
   * - ``bus_valid``, ``bus_kind``, ``bus_addr``, ``bus_data``
     - out
     - 1, 2, 8, 320
     - lane bus (registered)

.. list-table:: ``plb_dispatcher``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``bus_*``
     - in
     -
     - lane bus (registered on entry)
   * - ``cfg_grid_x``, ``cfg_grid_y``, ``cfg_periodic``, ``cfg_columns``
     - in
     - 5, 5, 3, 9
     - grid (1 to 16 each), periodic x, y, z
   * - ``cfg_box_x``, ``cfg_box_y``, ``cfg_box_z``, ``cfg_rlist_squared``
     - in
     - 16, 16, 16, 32
     - box and cutoff
   * - ``irecord_*``
     - out
     -
     - i-record request to ``plb_bus``
   * - ``jq_valid``, ``jq_cluster``, ``jq_shift``, ``jq_mask``, ``jq_buffer``, ``jq_self``
     - out
     - 4, 4x8, 4x6, 4x4, 4, 4
     - issue to lane l in bit or field l (registered)
   * - ``tag_push``, ``tag_data``
     - out
     - 4, 4x23
     - tags in rank order: i, j, shift, i-buffer
   * - ``result_buffer_counts``
     - in
     - 2x3
     - results reaching the compactor for each i-buffer this cycle
   * - ``row_drained``, ``row_padding``
     - in
     - 1, 3
     - from the compactor, for S
   * - ``idle``
     - out
     - 1
     - generator done and every queue and stage empty
   * - ``visits``, ``pairs``, ``issue_span``
     - out
     - 20 each
     - statistics of the build

.. list-table:: ``plb_compactor``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``res_valid``, ``res_mask``, ``res_any``
     - in
     - 4, 4x16, 4
     - lane results (registered on entry)
   * - ``tag_push``, ``tag_data``
     - in
     -
     - from the dispatcher
   * - ``crd_return``
     - in
     - 1
     - port (registered on entry)
   * - ``build_start``, ``credits_load``, ``cfg_credits``, ``dispatcher_idle``
     - in
     - 1, 1, 10, 1
     - build control
   * - ``lst_valid_q``, ``lst_data``, ``lst_keep``, ``lst_last``
     - out
     - 1, 256, 4, 1
     - list port (registered; the top ANDs ``lst_valid_q`` with ``rst_n``)
   * - ``result_buffer_counts``, ``row_drained``, ``row_padding``
     - out
     -
     - to the dispatcher
   * - ``list_done``
     - out
     - 1
     - the ``lst_last`` beat is on the port
   * - ``entries``, ``empty_entries``
     - out
     - 20 each
     - statistics of the build

The dispatcher and the compactor also take ``build_start`` (cycle s+1), which
clears their statistics and arms the close rule.

.. list-table:: ``plb_control`` (``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``apb_rst_n``
     - in
     - 1
     - synchronized ``presetn`` (``pclk`` domain)
   * - ``start_toggle``, ``held_*`` (configuration)
     - in
     - as ``plb_regs``
     - from the register file, held during a build
   * - ``done_toggle``, ``build_busy``, ``credits_loaded``, ``held_*`` (results)
     - out
     - as ``plb_regs``
     - towards ``pclk``
   * - ``start``
     - out
     - 1
     - cycle s, to the loader and the sorter
   * - ``build_start``, ``credits_load``
     - out
     - 1, 1
     - cycle s+1; ``credits_load`` only at the first START after ``rst_n``
   * - ``cfg_*``
     - out
     -
     - configuration captured at the end of s
   * - ``load_last``, ``error_cause``, ``sorter_busy``
     - in
     - 1, 5, 1
     - from the loader and the sorter
   * - ``param_valid``, ``param_data``
     - out
     - 1, 80
     - PARAM in x
   * - ``list_done``
     - in
     - 1
     - from the compactor
   * - ``visits``, ``pairs``, ``issue_span``, ``entries``, ``empty_entries``
     - in
     - 20 each
     - statistics of the build

.. list-table:: ``plb_regs`` (``pclk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - registered in the setup cycle
   * - ``start_toggle``
     - out
     - 1
     - START toggle
   * - ``held_grid_x``, ``held_grid_y``, ``held_periodic``, ``held_columns``
     - out
     - 5, 5, 3, 9
     - NX, NY, periodic flags, NX*NY
   * - ``held_box_x``, ``held_box_y``, ``held_box_z``, ``held_rlist_squared``, ``held_credits``
     - out
     - 16, 16, 16, 32, 10
     - held from START to the build's end
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset (``clk`` domain)
   * - ``done_toggle``, ``build_busy``, ``credits_loaded``
     - in
     - 1, 1, 1
     - from ``plb_control``
   * - ``held_error_cause``, ``held_pairs``, ``held_entries``, ``held_empty``, ``held_visits``, ``held_issue_span``, ``held_build_cycles``
     - in
     - 5, then 20 each
     - captured at the done event

START is accepted (cycle s) in the fourth ``clk`` cycle after the ``pclk``
edge that flips the toggle: two synchronizer flops, one flop more, and the
detector. The lane's ports are in the interface notes.

Floorplan
---------

The outline follows from the utilization targets, counted as the level's own
standard-cell and macro area over its core area less hardened partitions: lanes
54%, top 52%. The first synthesis replaced the estimates, and the outlines
were fixed at RTL freeze (see *RTL freeze*).

- Lanes form a 2 x 2 block in the middle with 12 um channels. The north row is
  mirrored about x, so every lane's pin edge faces the horizontal channel. The
  lane bus runs in that channel on M2, M4 and M6, with bus pins at each lane's
  west end and ``jq`` and ``res`` pins at its east end.
- West strip: loader, sorter and ``plb_bus`` against the load-stream pins, with
  the cluster and exclusion macros.
- East strip: dispatcher and compactor at the channel's east mouth, with the
  bounds and column-table macros beside them and the ring toward the east edge.
- South: APB, scan, clock and reset pins, with ``plb_regs`` in the south of the
  east strip. The clock root climbs the vertical channel between the lane
  columns.
- fakeram pins are on the macro's west edge on M4, so each macro is turned with
  its pins toward its logic, with room for hold buffers.
- Lanes route to M6 and keep their supply to M6. The top routes to M7, with M7
  straps over the lanes joining their M6 supply pins. Of the 3% static IR budget
  the lane takes 1.0% and the top 2.0%.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made in
the metal layers alone. Every group holds the same 15 cells, all LVT like the
flops, in sizes that the flow allows (no ``xp`` or ``x1p`` cell):

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``
     - 2 each
     - gates, inversion, a buffer or a delay
   * - ``AO21x1``, ``OA21x2``, ``XOR2x1``
     - 1 each
     - complex gates and a comparison
   * - ``AO22x1``
     - 1
     - with an inverter a 2:1 multiplexer, which the kit does not have
   * - ``SDFHx1``
     - 1
     - a register
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's tie low, and a spare constant one

Every spare input, the flop's ``CLK``, ``D``, ``SI`` and ``SE`` included, is
tied low by the group's ``TIELOx1``, and every output is left open. The spare
flop's clock is tied rather than joined to a leaf, so that it adds no sink to
the tree and no flop to a chain, and the tree, the chains and hold repair stay
as they are without spares. A fix that uses the flop connects it to the
nearest leaf net of its clock and stitches it into that clock's chain, and its
sign-off configuration names that one new sink. Spares are named
``spare_gNN_<kind>_<index>`` (``spare_g07_nand2_0``). The scan steps skip the
prefix, and the report of each layout stage exempts the ``check_setup``
findings on spare pins by name, since the tied clock is listed as an
unclocked register.

On the final layout every register must lie within 50 um of the centre of a
spare group (Manhattan, from the register's centre). The flow places the
groups to reach every register within 40 um at its global-placement place,
which leaves 10 um for legalization and later moves. Clock gates and spares
do not count as registers. The groups are made at the end of global
placement, after the timing-driven pass, so that CI's early sign-off and its
equivalence run see them:

- At the top, one group is placed at the register file (the centroid of the
  ``u_regs`` registers, on ``pclk``), because a fix of its status bits needs a
  spare flop there.
- A greedy cover then adds the group that reaches the most registers not yet
  reached, until every register is reached.
- Groups go at the register farthest from every group until the level's count
  is met: at least 11 at the lane and 30 at the top, about 1% of the placed
  cells.
- A register that global placement leaves over a lane or macro counts at the
  edge of the halo, where legalization will take it.

Each group starts as a block of four rows at its centre, and one legalization
of every cell gives the spares their places. Where it took a group so far that
registers fell out of reach, groups are added for them, in up to three
rounds; a register still beyond 40 um after those is reported, and the final
layout's 50 um check decides (one in base 1.3, which ended within 37.6 um of
a group). The spares are then
FIRM and ``dont_touch`` with their nets, and every other cell goes back to its
global-placement place, so the later stages start from the placement they
would have without spares. The spares' supply pins are joined with the rest.

Legalization, repair, the clock tree, routing, fill, the top's last repair and
every ECO stage then leave the spares as they are: FIRM cells are fixed for the
legalizer, and ``dont_touch`` keeps timing repair, hold repair and the tie
repair off the cells and their tie nets. The top's last repair and each ECO
stage compare the spares before and after and stop on any change. The ECO
neither uses nor counts them: its connection dumps leave them out, its dead
logic sweep skips them, and its cell count takes them apart and fails if one
changed. The spare flops are in no chain, so the scan lengths and the chain
rules leave them out, and their open outputs reach no control output of the
four-state run. A spare flop that a metal fix stitches into a chain is in its
stitching list, and the scan and chain checks count it there.

``scripts/check_spares.py`` holds a placed level to these rules: the 50 um
reach, the group's cells, every input on the group's tie net and every output
open, and every spare fixed. CI runs it on the lane's global placement, and
on a case with a register 60 um from every group, where it must fail. ``make
spare-check`` runs it on both levels' final layouts, with every spare at its
place of global placement, and ``make spare-list`` writes the groups to
``runs/spare_groups_plb_lane.txt`` and ``runs/spare_groups_plb_top.txt``.

ECO revision
------------

The ECO revision drops every lane result whose merged mask is all zero
instead of writing it to the ring, and a sticky status flag (DROPPED) records
that a build dropped at least one since software last cleared the flag. The
force pipelines must approve the change, because their per-cluster entry
counts change, so both revisions ship. The base revision's scripts and tests stay as they are, its
RTL changes only to keep apart what the ECO changes (release 1.1, *RTL freeze*), and the ECO
is applied as a functional ECO to the routed top. The lanes, the macros and
the clock tree are frozen, at most 250 top cells are added or moved, and new
flops join existing clock leaves and scan chains. Everything that this
section does not name behaves as in the base revision.

List port
~~~~~~~~~

A result is kept when its ``res_any`` is set and dropped otherwise. The
dropped results are exactly those that the base revision counts in
``STAT_EMPTY``.

- The list is the base revision's list with the dropped entries taken out.
  Kept entries keep candidate order (i-clusters ascending, then visit order,
  then j ascending).
- Each i-cluster now has as many entries as it has candidates with at least
  one listed pair, so its count can be anything from 0 to the base count.
- The kept results of one cycle take consecutive ring slots from the write
  pointer, in the lanes' rotating order. A dropped result takes no slot.
- Row drain, credits, beat timing and the zeroing of entries that are not
  kept follow the base rules, applied to the kept entries.
- The close rule is the base rule on the kept count. A partial last row is
  closed with its ``lst_keep``. When the kept count is a multiple of four
  (zero included), an empty row with ``lst_keep = 0`` and ``lst_last = 1`` is
  closed once S is at most 508, and it takes a credit (design review R4).

.. list-table:: Last beat of a list in the ECO revision
   :header-rows: 1

   * - list
     - last beat
   * - kept count ``4m + r`` with r from 1 to 3
     - row m, ``lst_keep`` with r low bits set, ``lst_last = 1``
   * - kept count ``4m``, m at least 1 (the last kept entry fills a row, with or without dropped results after it)
     - row m after the m full rows, ``lst_keep = 0``, ``lst_last = 1``
   * - no kept entry (no candidate, or every result dropped)
     - one beat, ``lst_keep = 0``, ``lst_last = 1``

Prefix sum and ring slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The compactor still ranks the results of a cycle in the lanes' rotating order
from its lane pointer. Two counts now come out of the ranking.

.. list-table::
   :header-rows: 1

   * - quantity
     - base revision
     - ECO revision
   * - ring slot of the result at rank r
     - write pointer + results of lower rank
     - write pointer + kept results of lower rank (kept results only)
   * - ring writes, write-pointer step (before padding), ``STAT_ENTRIES`` step
     - results
     - kept results
   * - tag-queue pops, lane-pointer step, i-buffer releases
     - results
     - results (kept and dropped)
   * - ``STAT_EMPTY`` step
     - results with ``res_any`` low
     - dropped results (the same count)

A kept result takes the tag of its own rank, as in the base revision.

Advance rule and S
~~~~~~~~~~~~~~~~~~

Let D be the number of dropped results in the compactor's input registers in
cycle k (0 to 4). A dropped result held a ring slot from its visit's advance,
and it gives the slot back in the cycle in which it sits in the input
register. That is the cycle in which it also releases its i-buffer count. A
kept result moves from in flight to occupied as before and leaves S as it is.

.. list-table:: Advance terms in cycle k
   :header-rows: 1

   * - term
     - base revision
     - ECO revision
   * - ring
     - ``S - rel + 4 <= 512``
     - ``S - rel - D + 4 <= 512``
   * - survivor queue
     - ``Nq + surv + 4*(BT1 + BT2) + 4 <= 32``
     - unchanged
   * - i-buffer
     - the buffer's registered count is 0
     - unchanged
   * - S at the end of k
     - ``S + 4*adv - rel - 4*drained + padding``
     - ``S + 4*adv - rel - D - 4*drained + padding``

For a survivor issued in cycle Q, the result is in the input register in
Q+7+P. If it is dropped, it counts in D in that cycle's ring term, S is lower
by one from Q+8+P, and the i-buffer count drops at the end of Q+7+P as in the
base revision. S still never leaves 0 to 512, and a kept entry never
overwrites an undrained row, because every dropped result had a slot
reserved. At the close no result is in the input registers, so D is 0 there
and the close test reads S alone. That S counts only kept entries, so it
can differ from the base revision's S at the same point of the same domain.

The ring term now reads a lane result in the loop. In release 1.1 the base
revision already reads its ring release from a register of its own,
``ring_release_q`` (*RTL freeze*), and the ECO revision loads that register
with ``rel + D`` instead of ``rel``. Both counts are known a cycle early: the
box test's stage-2 survivor count gives the next ``rel``, and the compactor
counts ``res_valid & ~res_any`` at its lane ports, ahead of its input
registers, as ``result_dropped`` (0 to 4). The register then holds ``rel + D``
of the results that sit in the input registers, at the same edge as S. The
ring term ``S <= 508 + (rel + D)`` and the S update ``S - (rel + D) -
4*drained + padding + 4*adv`` are the base revision's logic on the same
register, so the ECO changes neither, and the loop keeps its slack (+121.9 ps
in the base revision, +122.0 ps in the ECO revision, run record *ECO
revision: list loop closure and cell budget*). ``STAT_EMPTY`` keeps the base
popcount of ``res_valid_q & ~res_any_q``, the same count a cycle later, so its
counter stays as routed.

The sum moves to the path into ``ring_release_q``. The survivor count arrives
late there, after the distance compares, so the ECO's RTL forms ``4 + D``,
which is ready early, and takes the survivor count from it last; the dropped
count comes from the lanes' output registers across the top. In the routed
ECO these are the worst new paths: +6.2 ps from the survivor count and
+32.1 ps from the lanes at SS in the flow's report.

Release 1.0 built the term in the loop instead: D came from a three-bit
register ``result_dropped_q`` beside the input registers, and the ring term
was rebuilt as thresholds of ``rel + D`` against ``S - 508``, with the drain
selecting between two sums in the S update. That took 76.4 ps of the loop's
slack and copied the term's logic into the routed top. The rest of this
section, to the table, describes that structure and its figures before
layout; they no longer describe the release 1.1 RTL.

The base revision's loop had to keep 60 ps of setup slack beyond the SDC's
uncertainty, and that margin was the ECO's allowance. The pass line of the
ECO revision's loop is setup slack of 0 or more at SS on the ECO's own
extracted wires, with the SDC's uncertainty and derates and no extra margin.
The first routed base closed the loop with +124.7 ps, the final base of
release 1.0 (hold rework, commit ``7afcf43``) with +167.5 ps, and that
release's ECO read +91.1 ps. Base revision 1.1 closes it with +121.9 ps.

Before layout the two revisions were compared on synthesized netlists. The top
was synthesized by the project's synthesis script at seeds 0, 1 and 2, from
the frozen RTL and from the frozen RTL with the ECO patches, and each netlist
was timed at SS in functional mode with ideal clocks and no wires. The loop figure is the worst of the three path
groups.

.. list-table:: List loop slack before layout (ps)
   :header-rows: 1

   * - seed
     - base: from S, into S, bounds read
     - base loop
     - ECO: from S, into S, bounds read
     - ECO loop
   * - 0
     - +176.8, −2.3, +107.9
     - −2.3
     - +216.0, +54.6, +187.7
     - +54.6
   * - 1
     - +178.2, −16.2, +182.1
     - −16.2
     - +210.6, +79.7, +192.6
     - +79.7
   * - 2
     - +213.6, +3.6, +160.8
     - +3.6
     - +268.4, +22.6, +181.9
     - +22.6

Of the two sides that join in the ring term, the side of ``rel + D`` is the
critical one. Its worst paths start at ``stage3_release_count`` (+153.6 to
+209.4 ps) and at ``result_dropped_q`` (+175.4 to +197.9 ps), against +210.6
to +268.4 ps for the paths from S through the decode. The paths into
``result_dropped_q``, through the popcount behind the lane ports, read
+509.7 ps or more. The worst path of the ECO loop is the S update itself
(into S, +22.6 to +79.7 ps), and it starts at the compactor's read row, which
decides the drain. These figures come from synthesized netlists before repair
and without wires, so they show only that the new term adds no depth to the
loop. The ECO revision's own loop report on extracted wires decides.

The table and these figures come from the patches in which START cleared
DROPPED. The write-one-to-clear flag changes only the register file on
``pclk``, and the top synthesized with it at seed 0 reads +241.1 ps from S,
+65.2 ps into S and +161.2 ps to the bounds read (loop +65.2 ps), with
+192.6 ps from ``stage3_release_count`` and +190.2 ps from
``result_dropped_q``.

A dropped result decides an advance only while the ring is full, and the
drain is then waiting on credits, so the cycle that it saves seldom reaches
the ports. The model's case ``ring_drop`` shows it. Without D in the ring
term, its last lane issue comes a cycle later, and ``STAT_ISSUE_SPAN`` reads
3,116 instead of 3,115.

The ECO's new unit ports are ``result_dropped`` (3 bits), an output of
``plb_compactor`` and an input of ``plb_dispatcher``, and
``stage2_survivor_count`` (3 bits), an output of ``plb_box_test``. The ports of
``plb_control``, ``plb_regs`` and the top are unchanged.

Statistics
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - ECO revision
   * - ``STAT_ENTRIES``
     - entries written to the ring (kept entries)
   * - ``STAT_EMPTY``
     - results dropped
   * - ``STAT_PAIRS``, ``STAT_VISITS``
     - as in the base revision, with the same values for the same domain
   * - ``STAT_ISSUE_SPAN``
     - as in the base revision, but can be lower where the base revision held
       an advance on the ring term
   * - ``STAT_BUILD_CYCLES``
     - as in the base revision, but can be lower where the base revision held
       an advance on the ring term, and wherever the list port waits on
       credits, because the ECO list has fewer beats

For one domain, ``STAT_ENTRIES + STAT_EMPTY`` of the ECO revision equals the
base revision's ``STAT_ENTRIES``, unless a counter stopped at its highest
value.

DROPPED flag
~~~~~~~~~~~~

DROPPED is bit 5 of ``STATUS``, which is free in the base revision. It is set
at the done event of every build that dropped at least one result (its
``STAT_EMPTY`` is not 0), stays set through later builds, and is cleared only
by software or by ``presetn``. START leaves it alone, so after several builds
it tells software that one of them dropped a result, while ``STAT_EMPTY``
still describes the last build.

Software clears the flag by writing ``STATUS`` with bit 5 set
(write-one-to-clear). In the base revision a write to ``STATUS`` is ignored
with ``apb_pslverr``. In the ECO revision every write to ``STATUS`` completes
without ``apb_pslverr``, at any time (also while BUSY or CORE_RESET is set),
and its only effect is the clear when bit 5 is 1. Every other register and
response is as in the base revision. The clear costs a decode of the address
and one data bit on the write path the register file already has.

The flag's own register gives the set priority over the clear, so a drop is
never lost to a clear in the same cycle. START and a clear are both writes,
so they never meet in one cycle.

.. list-table:: DROPPED
   :header-rows: 1

   * - event
     - outcome
   * - done event of a build with ``STAT_EMPTY`` not 0 (also when it stopped at its highest value)
     - DROPPED is 1 from the same ``pclk`` edge as DONE
   * - done event of a build with no dropped result, or of a refused domain
     - DROPPED keeps its value
   * - accepted START
     - DROPPED keeps its value
   * - write to ``STATUS`` with bit 5 set
     - DROPPED is 0 from the end of the access cycle, no ``apb_pslverr``
   * - write to ``STATUS`` with bit 5 clear
     - no effect, no ``apb_pslverr``
   * - clear whose access cycle is the cycle of a done event that sets DROPPED
     - DROPPED is 1 (the set wins)
   * - read whose setup cycle is the cycle of that done event
     - returns DROPPED and DONE as they were before the event; the next read returns both set
   * - ``presetn``
     - DROPPED is 0 during the reset and after it; a build whose DONE is set at edge 2 after ``presetn`` rises or later sets it as usual
   * - ``rst_n`` alone
     - DROPPED keeps its value; the aborted build has no done event, so it does not set DROPPED even if it dropped results before the reset
   * - ``rst_n`` while a build's end is still crossing to ``pclk``
     - DONE is lost, and that build does not set DROPPED

The flag crosses to ``pclk`` through the held results word. ``plb_regs``
sets it at the done event from ``held_empty != 0``, just as LOAD_ERROR comes
from ``held_error_cause != 0``, so it takes the qualified crossing of
``u_control.held_*`` to ``u_regs`` (*Crossings*, statistics and error cause).
There is no new synchronizer and no new crossing, and ``plb_control`` is
unchanged. The ECO revision's sign-off configuration lists ``u_regs.dropped``
among the endpoints of that crossing.

Flops, clock leaves and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the ECO adds one flop; ``kept_q`` and ``ring_release_q`` are
base flops whose inputs change.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - clock leaf
     - scan chain
   * - ``u_regs.dropped``
     - 1
     - ``pclk``, on the leaf that clocks ``u_regs.load_error``
     - chain 8, ahead of ``u_regs.load_error`` (after ``u_regs.done_toggle_late``)

The new flop is a scan flop inserted into chain 8 ahead of LOAD_ERROR, which
sits 18.5 um from it. Placed after LOAD_ERROR, as in release 1.0, its scan
output drove the 200 um hop to the next flop of the chain without the buffers
that the base has on that hop, and sign-off's slew check failed there. The
base's chains hold 1,108 to 1,109 flops (``clk``) and 311 (``pclk``); chain 8
grows to 312. ``u_regs.dropped`` resets with ``presetn``. The ECO revision's
scan shift run through every chain and its equivalence run cover it (design
review R14).

Release 1.0 added three more flops, ``u_compactor.result_dropped_q[2:0]``,
on the compactor's gated clock in chains 0, 2 and 3. Release 1.1 has no such
register: the dropped count enters ``ring_release_q`` a cycle early
(*Advance rule and S*).

Reference model
~~~~~~~~~~~~~~~

The model has an ECO mode (``--eco`` on ``plb_model.py`` and
``gen_cases.py``). In that mode the compactor writes only kept results,
counts the dropped ones and hands D to the dispatcher in the same cycle, and
the dispatcher's ring term and S take D as in the table above. The status
word of a case carries DROPPED (bit 5) as the build sets it, that is, the
``STATUS`` that software reads after the build when DROPPED was clear at its
START. Because the flag is sticky, a testbench that runs cases back to back
without clearing it expects the OR of the earlier builds' DROPPED with the
case's word. ``gen_cases.py --eco`` writes the ECO
revision's expected lists, and it checks every case against the brute-force
reference as before, and also that no listed entry has a zero mask and that
the ECO entry and empty counts add up to the base revision's entry count.
Two cases are added in the ECO revision. In ``full_row`` the kept entries fill
their last row and a dropped result follows them, so the list ends on an
empty beat. In ``ring_drop`` a receiver that stalls for 3,000 cycles fills
the ring, and the case is kept only if a ring term without D changes its
ports.

Cell budget
~~~~~~~~~~~

Each changed unit was synthesized alone, with the libraries and register
rules of the project's synthesis script and no clock, so that it builds for
area. The difference between the revisions is the logic that the ECO adds.

.. list-table:: Cells added
   :header-rows: 1

   * - unit
     - base revision
     - ECO revision
     - added (flops)
   * - ``plb_compactor``
     - 5,176
     - 5,274
     - 98 (3)
   * - ``plb_dispatcher``
     - 19,225
     - 19,245
     - 20
   * - ``plb_regs``
     - 1,685
     - 1,700
     - 15 (1)
   * - total
     -
     -
     - 133 (4)

The register file's share includes the write-one-to-clear decode of
``STATUS``. With repair and hold buffers and the cells that legalization
moves, estimated at 50, the ECO comes to about 183 of the 250 cells. The whole top,
synthesized for timing at seeds 0, 1 and 2, has 36,014, 36,056 and 36,180
cells in the base revision and 36,096, 36,237 and 36,368 in the ECO revision
with DROPPED cleared by START. With the write-one-to-clear flag the ECO
revision at seed 0 had 36,164 cells, 150 more than the base, with the patches of that time; the
patches of release 1.0 gave 36,619 at seed 0 (synthesis estimate in ``make signoff`` of release 1.0),
605 more, and those of release 1.1 give 36,292 against the base revision 1.1's 36,199 (synthesis
estimates of the builds in run record *ECO revision: list loop closure and cell budget*). Those
builds remap the whole top, and the base builds alone spread over 166
cells, so the unit builds are the better measure of what the ECO adds.

Release 1.0 missed the estimate. On its routed top the ECO added 661 cells
(run record *ECO revision: list loop closure and cell budget*, database of
commit ``51f460b``): the unit builds count the new logic, but an ECO on routed
logic must also copy the base logic that the change reaches where that logic
is shared. The ring's tag select shared its second mux level between bank
pairs, and the ECO's per-bank tag index copied it (about 176 cells); the
copies were deep, and repair added about 400 cells to close them.

Release 1.1 removes that cause in the base revision (*RTL freeze*). The ECO
then changes the inputs of ``kept_q`` (four AND gates) and of
``ring_release_q`` (the sum ``4 + D - survivors``), and the register file. On
the routed top it adds 145 cells and removes 21: 50 cells of the patch (of 70
placed; repair rebuilt the others), the DROPPED flop, and 94 from repair (40
timing buffers, 35 rebuilt cells and 19 design-rule buffers), within the
budget of 250 (run record, attempt 4).

Metal revision
--------------

The metal revision is the ECO revision with three changes in the register file
(``plb_regs``, on ``pclk``). It is made on the routed ECO top from spare cells
that the base revision places, so only metal and vias change, and no cell is
added, moved, resized or removed. Ports, cycle timing, the list and every
register that this section does not name behave as in the ECO revision. The
register and response rules are given in the interface notes (*swansea-plb
interface*, section Metal revision).

.. list-table:: Changes of the metal revision
   :header-rows: 1

   * - change
     - base and ECO revision
     - metal revision
   * - START range check
     - refused unless ``RLIST*NX <= BOX_X``, ``RLIST*NY <= BOX_Y`` and ``RLIST <= BOX_Z``
     - the ``BOX_Z`` term applies only when z is periodic (``GRID[10]`` set)
   * - ``STATUS[6]``
     - reads 0
     - CONFIG_REFUSED, sticky, set by a START that the range check alone refuses
   * - ``ID``
     - 0x504C4201
     - 0x504C4203

The RTL of the metal revision is the ECO revision's with one more patch, which
``make metal-source`` applies after the ECO's patches to a copy of the ECO's
patched sources. The copy's own model writes its expected cases. The sources
and patches of the base and ECO revisions stay as they are.

Open z axis
~~~~~~~~~~~

The z term of the range check bounds the z images of a cluster's visits. Those
images are visited only when z is periodic (section Grid, clusters and the half
shell). On an open z axis every visit is at z shift 0, so the half shell lists
every pair within rlist exactly once for any ``RLIST``, and a domain that the
base revision refuses for ``RLIST > BOX_Z`` can be listed. The x and y
terms bound the reach of one column rather than an image, so they stay on
either kind of axis. In the register file the check becomes
``range_ok = (reach_x <= box_x) && (reach_y <= box_y) && (!grid[10] || rlist <= box_z)``.

CONFIG_REFUSED
~~~~~~~~~~~~~~

In the base and ECO revisions a START that the range check refuses shows only
as its ``apb_pslverr``. The metal revision also records it in a sticky status
bit, CONFIG_REFUSED (``STATUS[6]``), which software can read at any later
time. The flag is one flop, ``u_regs.config_refused``.

- It is set at the edge at which the register file registers ``apb_pslverr``
  for a START that it answers while idle and out of core reset and whose range
  check fails, that is when
  ``respond && pwrite && start_request && !running && !core_reset && !range_ok``.
- An accepted START clears it at the edge at which DONE, LOAD_ERROR and
  ABORTED clear (``start_accept``), and ``presetn`` clears it synchronously,
  like every other ``pclk`` register. The clear has priority in the register,
  although a set and a clear never meet, because they come from different
  accesses.
- A START refused for BUSY or CORE_RESET leaves the flag as it is, even when
  its range check also fails. Those two causes show in ``STATUS`` already, and
  the same configuration is judged again once the block is idle.
- Every other access leaves the flag as it is, reads of ``STATUS`` included.
  A write to ``STATUS`` still clears only DROPPED.

``STATUS`` reads
``{25'd0, config_refused, dropped, core_reset, aborted, load_error, done, busy}``.
The flag is a ``pclk`` register fed by ``pclk`` registers and the APB inputs,
so it adds no crossing. It keeps its value through ``rst_n`` alone.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The base revision places groups of spare cells over the top's standard-cell
area, one of them at the register file. A group holds two-input NAND and NOR
gates, inverters, buffers, an AO21, an OA21, an XOR2, an AO22, a scan flop
(SDFHx1) and tie cells. The kit has no mux cell, so a 2:1 mux is built from
the AO22 and an inverter. Every spare input is tied and every spare output is
left open until a fix uses the cell. Spare flops have their clock tied low and
their instance names begin with ``spare_``, so that the scan steps and the
timing checks can tell them from the design's own flops.

The new range check and ID value are made by wiring spare gates into existing
cones (the write check and the read data), and CONFIG_REFUSED takes a spare
flop with spare gates for its set, clear and read-back logic. All of them come
from the register file's group and, where that group runs short, from its
neighbours.

.. list-table::
   :header-rows: 1

   * - flop
     - count
     - clock
     - scan chain
   * - ``u_regs.config_refused``
     - 1
     - ``pclk``, from the leaf net nearest to the spare flop
     - chain 8, which grows from 312 to 313 flops

The spare flop used for CONFIG_REFUSED has its clock pin moved from the tie
net to the nearest ``pclk`` leaf net, which gains one sink, and it is stitched
into chain 8. The other chains keep their lengths. The metal revision's run
record gives the cells used, the rewired nets and their timing.

Speed grade 1.1 GHz
-------------------

The block has a second speed grade for a chip that runs its core clock at
1.1 GHz. ``clk`` then has a period of 909 ps in functional mode, and every
other target of this plan stays as it is: corners, derates and uncertainty,
port delays in picoseconds, ``pclk`` and shift mode at 100 MHz, the outlines,
pins, macros, power grid and spare groups. The crossing bound between ``clk``
and ``pclk`` is one ``clk`` period, 909 ps.

.. list-table:: Configurations of the two grades
   :header-rows: 1

   * - grade
     - lane
     - top
     - ECO revision
     - metal revision
   * - 1.0 GHz
     - ``plb_lane``
     - ``plb_top``
     - ``plb_top_eco``
     - ``plb_top_metal``
   * - 1.1 GHz
     - ``plb_lane_1100``
     - ``plb_top_1100``
     - ``plb_top_1100_eco``
     - none

The 1.0 GHz grade is released, and its metal revision changes only the metal
of base 1.3, so its sources and layouts must not move. The 1.1 GHz grade is
built from the same RTL with settings of its own (``make GRADE=1100``): its
constraints, its design files and a short file of flow settings beside each
level's (``grade_1100.tcl``). ``make signoff`` compares the 1.0 GHz grade's
four routed layouts with release 1.3's digests.

The grade is a new base, so its ECO revision carries the ECO's change and
the metal revision's three fixes together, as patches to a copy of the
sources (the ECO's first, then the metal revision's). It is made on the
routed grade top within the same budget of 250 cells added or moved, and it
reads ``ID`` 0x504C4203.

Lane port budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's port budgets split the cycle between the top's channel and the
lane's pin logic. We timed release 1.3's routed top flat with its lanes at
909 ps (run record *Speed grade 1.1 GHz*). Counted from the mean clock
arrival, the top's part of a lane input (its register, the repeated channel
wire and the wire to the lane's pin buffer) took up to 583.5 ps on the bus,
and the lane's part (pin buffer, wire, setup and uncertainty) up to
246.4 ps. Outputs took less on both sides. Of the 909 ps, 79 ps are left,
and they are shared about evenly.

.. list-table::
   :header-rows: 1

   * - grade
     - period
     - top's part
     - lane's part
   * - 1.0 GHz
     - 1000 ps
     - 650 ps
     - 350 ps
   * - 1.1 GHz
     - 909 ps
     - 620 ps
     - 289 ps

ECO allowance
~~~~~~~~~~~~~

The ECO's added terms land on ``u_dispatcher.ring_release_q`` (the sum
4 + D less the survivor count, after the box test's stage 2) and on
``u_compactor.kept_q``, and not on the list loop. Timed at 909 ps on release
1.3's layouts, the ECO took 131.7 ps of setup slack at ``ring_release_q`` and
174.9 ps at ``kept_q``. The grade's base keeps that much at both registers on
top of the 30 ps of setup uncertainty, in placement and in every repair
stage, and the list loop keeps 60 ps on each of its three segments.
