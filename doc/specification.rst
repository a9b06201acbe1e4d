Yasso-MRC specification
=======================

Yasso-MRC finds every rule that a packet header matches. It sits between the
header parser and the replication engine, takes one header every two cycles of
the 125 MHz core clock (62.5 Mkeys/s), and returns for each header the match
vector of up to 128 ternary rules, the first match, the match count and the
union of the matched rules' tool ports. It is hardened as one flat level,
``yasso_mrc``, on IHP SG13G2, with sixteen ``RM_IHPSG13_1P_512x64_c2_bm_bist``
SRAMs that hold the rule tables.

The ports, the register map and the outcome wherever two requests meet are
given in Yasso-MRC interface, and the testbench is written from it. Here we
describe how the block does its work and derive its main sizes and margins.
Figures called estimates rest on cell counts from before synthesis or on our
arithmetic from the kit's files. The flow and sign-off compute the real
figures, and the run records hold them. Findings of Yasso-MRC design review
are cited by their numbers (R1 to R11, S1 to S4).

Function
--------

A key is sixteen bytes (chunks) picked from the 256-bit header window by the
``SELECT`` registers. A rule has a value and a mask byte for each chunk, and
the match condition is stated in Yasso-MRC interface, section Key stream.
Rather than compare each rule with the key, we keep one table per chunk. Row
``v`` of the table of chunk ``i`` has one bit per rule, set when that rule
accepts byte ``v`` in chunk ``i``. A key reads one row from each of the sixteen
tables, and the AND of these rows, with the rule enables, is the match vector.
The resolution then finds the lowest set bit, counts the set bits and ORs the
tool-port masks of the matching rules.

As an example, take the reset selectors (chunk ``i`` is header byte ``i``) and
three enabled rules. A chunk that is not listed has mask 0, which accepts
any byte.

.. list-table::
   :header-rows: 1

   * - Rule
     - Chunk 0 value / mask
     - Chunk 1 value / mask
     - ``PORT_MASK``
   * - 5
     - 0x06 / 0xFF
     - 0x00 / 0xF0
     - 0x004
   * - 9
     - 0x11 / 0xFF
     - any
     - 0x001
   * - 40
     - any
     - any
     - 0x800

A header with byte 0 = 0x06 and byte 1 = 0x0A gives chunk 0 = 0x06 and chunk
1 = 0x0A. Rule 5 accepts it, because chunk 0 equals its value and
0x0A & 0xF0 = 0x00. Rule 9 rejects it in chunk 0, and rule 40 accepts any
key. The result is:

.. list-table::
   :header-rows: 1

   * - ``res_match``
     - ``res_hit``
     - ``res_first``
     - ``res_count``
     - ``res_ports``
   * - bits 5 and 40
     - 1
     - 5
     - 2
     - 0x804

Pipeline
--------

Each macro holds the tables of two chunks behind one port, so a key reads each
bank twice, and this sets the rate at one key every two cycles. Edges are
counted from the acceptance edge 0, as in the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 6 14 46 28

   * - Stage
     - Edge
     - Unit
     - Work
     - Placed in
   * - S0
     - 0
     - ``u_input``
     - Header window and metadata are registered on acceptance.
     - West zone, at the ``hdr_`` pins
   * - S1
     - 1
     - ``u_key``
     - Sixteen 32-to-1 byte selects under ``SELECT``. Each bank's ``addr_q``
       takes its even chunk, and a holding register keeps the odd chunk.
     - Selects in the west zone, registers in the spine
   * - S2
     - 2
     - bank ports
     - The macros sample the even-chunk address. ``addr_q`` takes the odd
       chunk with ``A_ADDR[8]`` set.
     - Spine and channels
   * - S3
     - 3
     - read capture
     - ``capture_q`` takes ``A_DOUT`` of the even-chunk row. The macros sample
       the odd-chunk address.
     - Channels, beside the pins
   * - S4
     - 4
     - read capture
     - ``capture_q`` takes its value ANDed with ``A_DOUT`` of the
       odd-chunk row.
     - Channels, beside the pins
   * - S5
     - 5
     - ``u_combine``
     - Pair AND in each channel, running AND along the spine, rule enables and
       the write mask, match register.
     - Channels, spine, east zone
   * - S6
     - 6
     - ``u_resolve``
     - Port union with ``PORT_MASK``, popcount partial sums, first match per
       group of rules.
     - East zone
   * - S7
     - 7
     - ``u_resolve``
     - Final count and first match, result registers driving ``res_*``.
     - East zone, at the ``res_`` pins
   * - S8
     - 8
     - ``u_counters``
     - The replicator samples the result. Port counters take the union.
     - East zone

The result of a key accepted at edge 0 leaves after edge 7 and is sampled at
edge 8, so the latency is 8 cycles for all keys, against the bound of 10.

The resolution takes two stages because a 128-input popcount does not fit
one cycle at the slow corner with any margin. A full-adder tree over 128 bits
is about ten adder levels deep, and a sum costs about 0.5 ns at the slow corner
(two ``sg13g2_xor2_1`` of about 0.25 ns each, from the slow-corner
standard-cell Liberty). Our estimate for the tree at light
loads is 5.2 ns. Clock-to-output (0.45 ns), setup (0.32 ns), the 0.25 ns
uncertainty and the 5% derate (0.3 ns) bring it to 6.5 ns, before the wiring
across the east zone and the fan-out of each match bit to the count, the
first-match encoder and twelve port ORs. So the partial sums are registered at
edge 6, and two cycles of the bound stay as margin. ``PORT_MASK`` is read at
edge 6 (Yasso-MRC interface, section Key stream), so the whole AND-OR with the
port masks is done in S6, and S7 only merges registered partial results.

The key path from S0 to S1 runs the selected bytes up to 2.0 mm east along the
spine, and the match path from S4 to S5 runs up to 0.95 mm down a channel and
1.9 mm east along the spine. At the slow corner, with repeaters, each is about
2 ns of wire and buffers (estimate), well inside the cycle.

Memories and rule tables
------------------------

Bank ``b`` serves half ``h = b / 8`` of the rules (rules ``64h`` to
``64h + 63``) and chunk pair ``p = b % 8``. Its rows 0 to 255 hold the table of
chunk ``2p`` and rows 256 to 511 that of chunk ``2p + 1``, so ``A_ADDR[8]``
selects the chunk and ``A_ADDR[7:0]`` is the byte. Banks 0 to 7 form the north
row, banks 8 to 15 the south row, and banks ``p`` and ``8 + p`` always read
the same address. Bit ``j`` of row ``v`` in bank ``b`` is set when rule
``64h + j`` accepts byte ``v & 0xFF`` of chunk ``c = 2p + (v >> 8)``::

    ((v & 0xFF) & MASK[64h + j][c]) == (VALUE[64h + j][c] & MASK[64h + j][c])

For rule 5 of the example (``h`` = 0, ``j`` = 5) the rows with bit 5 set are:

.. list-table::
   :header-rows: 1

   * - Bank
     - Chunk, value / mask
     - Rows with bit 5 set
   * - 0
     - chunk 0, 0x06 / 0xFF
     - row 6 only, among rows 0 to 255
   * - 0
     - chunk 1, 0x00 / 0xF0
     - rows 256 to 271 (bytes 0x00 to 0x0F)
   * - 1 to 7
     - chunks 2 to 15, mask 0
     - all 512 rows
   * - 8 to 15
     - other half
     - bit 5 there belongs to rule 69

The example key reads bank 0 at row 6 (edge 2) and at row 256 + 0x0A = 266
(edge 3), and finds bit 5 set in both.

Commits to rules from ``NUM_RULES`` up are refused, and their ``RULE_ENABLE``
bits read 0, so these rules do not match. The macro pins are used as follows.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Source
   * - ``A_ADDR``
     - The bank's ``addr_q``, in the spine at the foot of its channel
   * - ``A_MEN``, ``A_REN``, ``A_WEN``
     - The bank's control flops in the spine
   * - ``A_DIN``, ``A_BM``
     - Decoded beside the pins from the update engine's broadcast
   * - ``A_BIST_ADDR``, ``A_BIST_MEN``, ``A_BIST_REN``, ``A_BIST_WEN``,
       ``A_BIST_EN``
     - The BIST controller's broadcast
   * - ``A_BIST_DIN``, ``A_BIST_BM``
     - Decoded beside the pins from the BIST pattern select
   * - ``A_DOUT``
     - Drives one gate and ``capture_q`` beside its pin, nothing else
   * - ``A_CLK``, ``A_BIST_CLK``
     - One clock leaf net per macro
   * - ``A_DLY``
     - Tied high

Update engine
-------------

The engine writes one rule at a time. A commit accepted at access edge ``A``
copies ``STAGE_INDEX``, ``STAGE_VALUE`` and ``STAGE_MASK`` into the engine's
own registers (263 flops), so the host may stage the next rule at once (design
review R3). The staging registers sit beside the engine at the middle of the
spine, so this copy is local.

Rule ``r`` lives in half ``h = r / 64`` at bit ``r % 64`` of banks ``8h`` to
``8h + 7``. The engine steps a row counter ``v`` from 0 to 511 and writes row
``v`` of all eight banks in the same edge. For each bank it computes one data
bit from the private copy, the bit equation above for that bank's chunk, and
the macro writes only bit ``r % 64`` through ``A_BM``.

An edge ``e`` is free when neither ``e - 2`` nor ``e - 3`` accepted a key and
``e - 2`` comes before ``T``, the first edge that samples ``mbist_en`` high. A
write whose last row is written at ``T + 1`` completes and is not abandoned.
A key accepted at ``e - 2`` loads ``addr_q`` with its
even chunk at ``e - 1`` and reads at ``e``, and one accepted at ``e - 3`` loads
its odd chunk at ``e - 1``, which is when the engine would load the
row. The engine knows both after edge ``e - 2``, loads ``addr_q`` and its
broadcast registers at ``e - 1``, and the macros write at ``e``. Keys never
wait. With no key traffic, the 512 rows take 512 edges plus a few for the
start and the release, within the interface's bound. Under the peak workload
no edge is free and the write waits for gaps. An RTL assertion checks that no
macro writes at an edge where a key reads it.

The engine does not drive the 256 write-side pins of each macro from the
spine, because those buses do not fit the channels (design review R8). It
broadcasts narrow fields instead, as does the BIST controller, and the decode
for each macro's pins sits beside them. The rule bit and the BIST address,
controls and pattern bits leave their units from four register copies, one
per channel, each loaded at the same edge as the original, so that one flop
drives four macros rather than sixteen. The row and the write enables need no
copies, since they already land in each bank's own ``addr_q``, ``men_q`` and
``wen_q`` flops, and each data bit serves the two banks of one channel.

.. list-table::
   :header-rows: 1

   * - Broadcast field
     - Wires
     - Reaches each macro as
   * - Row
     - 9
     - ``A_ADDR``, through the bank's ``addr_q``
   * - Rule bit
     - 6
     - ``A_BM``, decoded beside the pins, bit ``i`` set when the rule bit
       equals ``i``
   * - Data bit, one per bank
     - 16
     - ``A_DIN``, the same bit on all 64 pins
   * - Write enables, one per bank
     - 16
     - ``A_MEN`` and ``A_WEN``, through the bank's control flops
   * - BIST address and controls
     - 9 + 4
     - ``A_BIST_ADDR``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_EN``
   * - BIST pattern select
     - 4 (data and mask, for even and odd bits)
     - ``A_BIST_DIN`` and ``A_BIST_BM``, decoded beside the pins
   * - BIST fail, one per macro
     - 16
     - returned from the compare beside each macro

From ``A`` until the release, the rule under write is masked at S5, whatever
its enable bit (design review R4). A key accepted at ``k`` reads at ``k + 2``
and ``k + 3`` and takes its match at ``k + 5``. If the last row is written at
edge ``L``, no key was accepted at ``L - 2`` or ``L - 3``, so the last key that
read a bank during the write was accepted at ``L - 4`` at the latest and takes
its match at ``L + 1``. The engine releases the mask after that edge, and
``UPDATE_BUSY`` falls with it. The host alone writes ``RULE_ENABLE``.

At BIST entry a write in progress is abandoned and flagged, and its rule stays
masked until BIST exit has cleared ``RULE_ENABLE`` (design review R2 and S3).
A core reset clears the engine and its mask and leaves every table undefined,
so the host must rewrite each rule before enabling it (design review S1). We
do not try to protect the tables across a core reset, because the rows and the
engine's flops clear at different times inside the macro's hold window.

Register crossing
-----------------

The register port lives in ``u_reg_port`` on ``clk_reg``, in the north-east
corner under its pins. Every register it reaches, and the update engine, are
on ``clk_core``, so each transfer passes two four-phase handshakes in series:

1. The host raises ``reg_req``. ``u_reg_port`` loads the address, direction
   and write data into its hold flops and raises a request to the core.
2. ``u_reg_core`` sees the request through ``mrc_sync``. On the rising edge of
   the synchronized request it carries out the access at edge ``A``, loads the
   read data and raises its acknowledge.
3. ``u_reg_port`` sees the acknowledge through ``mrc_sync``, drops its
   request, loads ``reg_rdata`` and raises ``reg_ack``.
4. The core drops its acknowledge when it sees the request low, and
   ``u_reg_port`` drops ``reg_ack`` when the host drops ``reg_req``. It takes
   no new request until it has seen the core's acknowledge low.

The hold flops load only at launch and stay still while a request is up, so the
core samples them without synchronizers, under a ``set_max_delay`` of one core
period. The same holds for the read data in the other direction. Each reset is
asserted asynchronously and released by an ``mrc_reset_sync`` on its clock. What each
reset clears, and why some state is kept, follows from Yasso-MRC interface,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - State
     - Reset by
     - Reason
   * - ``reg_ack``, ``reg_rdata``, the request to the core, ``u_reg_port``
       state
     - ``rst_reg_n``
     - The register side returns to idle and takes no request until the core's
       acknowledge has been seen low.
   * - Address, direction and write-data hold flops
     - neither
     - A request already caught by the core's first synchronizer stage still
       carries the host's transfer, so the core does that transfer or nothing
       (design review R5).
   * - Core-side request synchronizer
     - neither
     - Cleared to 0 it would rise again after the core reset and re-run a
       pending write on the reset state (design review S4). The core reset's
       minimum length lets it settle to the request's real level.
   * - Core-side edge detector
     - ``rst_core_n``, to the requesting state
     - A request still high at the release is not taken as new. It is
       acknowledged without effect, a read returns 0, and
       ``STATUS.TRANSFER_DROPPED`` is set (design review R1).
   * - Core's reset state, synchronized into ``clk_reg``
     - set by ``rst_core_n``, through ``mrc_sync``
     - ``u_reg_port`` launches nothing while it shows the core in reset, so
       only transfers launched before the reset was seen are dropped (design
       review S2).
   * - Key pipeline, configuration, counters, update engine, BIST controller
     - ``rst_core_n``
     - The register-port reset never reaches them, and keys flow through it
       (design review R6).

The minimum length of each reset, and of both together at power-up, is given
in Yasso-MRC interface, section Resets.

Floorplan
---------

The core is 1.5:1 with the long side east-west and holds the macros and the
cells at 53% utilization. One macro is 784.48 x 191.34 um by the kit's LEF of
the 512x64 SRAM, so the sixteen take 16 x 150,102 um² = 2.402 mm². The cells
are estimated at 0.45 mm² until synthesis. Of this, the 4,500 scan flops alone
are 4,500 x 68.9 um² = 0.31 mm² (``sg13g2_sdfrbp_1``), which leaves 0.14 mm²
for about 18,500 other cells. The floorplan script computes the exact figure
from the synthesized netlist.

.. code-block:: text

   core area  = (2.402 + 0.45) mm² / 0.53  = 5.380 mm²
   height     = sqrt(5.380 mm² / 1.5)      = 1894 um,   501 rows of 3.78 um   = 1893.78 um
   width      = 1.5 x 1893.78 um           = 2840.7 um, 5918 sites of 0.48 um = 2840.64 um

Each further 0.1 mm² of cells adds about 33 um to the height and 50 um to the
width. The die adds the script's margin on all four sides. Macros take 45% of the
core, so the cells fill only about 15% of the rest, which leaves the channels
and the spine mostly to wiring.

The macros stand as strips 191.34 um wide and 784.48 um tall, turned by 90
degrees so that their pin edge faces east or west (the LEF allows all eight
orientations). The north row holds banks 0 to 7 and sits flush with the north
core edge. The south row holds banks 8 to 15, mirrors the north row across the
spine and sits flush with the south edge, so both rows see the same distances
from the spine. Between them is the spine.

.. code-block:: text

   macro rows = 2 x 784.48 um              = 1568.96 um
   spine      = 1893.78 - 1568.96 um       = 324.82 um  (85 full cell rows)
   strip row  = 8 x 191.34 + 4 x 120 + 20 + 60 + 20 um = 2110.72 um
   each zone  = (2840.64 - 2110.72) um / 2 = 364.96 um

In each row the strips pair up face to face across four channels of 120 um.
Back-to-back strips are 20 um apart and hold no cells, except the middle pair,
which is 60 um apart. The columns from west to east are:

.. list-table::
   :header-rows: 1

   * - Column
     - x from (um)
     - x to (um)
     - Contents
   * - West zone
     - 0
     - 364.96
     - ``u_input``, ``u_key``, ``SELECT``
   * - Strips 0, 8
     - 364.96
     - 556.30
     - pins face east
   * - Channel 0
     - 556.30
     - 676.30
     - banks 0, 1, 8, 9, key bytes 0 to 3
   * - Strips 1, 9
     - 676.30
     - 867.64
     - pins face west
   * - Gap
     - 867.64
     - 887.64
     -
   * - Strips 2, 10
     - 887.64
     - 1078.98
     - pins face east
   * - Channel 1
     - 1078.98
     - 1198.98
     - banks 2, 3, 10, 11, key bytes 4 to 7
   * - Strips 3, 11
     - 1198.98
     - 1390.32
     - pins face west
   * - Middle gap
     - 1390.32
     - 1450.32
     - clock trunk (north), test wiring (south)
   * - Strips 4, 12
     - 1450.32
     - 1641.66
     - pins face east
   * - Channel 2
     - 1641.66
     - 1761.66
     - banks 4, 5, 12, 13, key bytes 8 to 11
   * - Strips 5, 13
     - 1761.66
     - 1953.00
     - pins face west
   * - Gap
     - 1953.00
     - 1973.00
     -
   * - Strips 6, 14
     - 1973.00
     - 2164.34
     - pins face east
   * - Channel 3
     - 2164.34
     - 2284.34
     - banks 6, 7, 14, 15, key bytes 12 to 15
   * - Strips 7, 15
     - 2284.34
     - 2475.68
     - pins face west
   * - East zone
     - 2475.68
     - 2840.64
     - match register, ``RULE_ENABLE``, ``u_resolve``, ``PORT_MASK``,
       ``u_counters``, and ``u_reg_port`` and ``u_reg_core`` in the
       north-east corner

The middle gap sits at the centre of the core (x = 1420.32 um), under the
``clk_core`` pin. The update engine, the staging registers and the BIST
controller sit at the middle of the spine, because they drive all sixteen
banks. Capture flops and their gates are placed by script next to their
``A_DOUT`` pins, and macros, pins and keep-outs are placed by scripts that find
objects by query.

The 274 ``hdr_`` pins are spread evenly along the west edge and the 173
``res_`` pins along the east edge, on the Metal3 tracks from 10 um inside the
core's corners, with the handshake and metadata pins level with the spine.
Every register that takes a parser input on its D pin is placed by script in
the row level with its pin, against the west core edge, so the input stage
stands along the edge and the key builder sits on the spine between it and
the channels. Global placement had left the metadata registers, whose
pipeline runs east, in the middle of the die and 0.2 ns late on their clock
tree. The ``reg_`` pins are in the north-east corner, the
clocks and resets at the middle of the north edge, and the test pins at the
middle of the south edge, wired up the south row's middle gap to the BIST
controller.

Channel width
~~~~~~~~~~~~~

A channel row is 120 um wide and 784.48 um long. It holds, along each strip,
per bit position the capture flop (68.9 um²), its gate, its share of the
write-side decode and the BIST compare, about 130 um² for every 12 um of pin
edge. At full density that is an 11 um column, and about 20 um with room for
pin access. The wiring that runs along the channel at its busiest cut, next
to the spine, is:

.. list-table::
   :header-rows: 1

   * - Wires along one channel row
     - Count
   * - Pair AND of the two banks, to the spine
     - 64
   * - ``A_ADDR`` of two banks
     - 18
   * - Rule bit, two data bits, two banks' enables and controls
     - 14
   * - BIST address, controls, pattern select, two fail bits
     - 18
   * - Total
     - 114

Metal2 and Metal4 run north-south at a 0.48 um pitch (the platform's
technology LEF), which gives 250 tracks each in 120 um. We count two thirds of
the 500 as usable, about 330, because Metal2 serves the cell pins and the power
via stacks cross both layers. The 114 wires then need about 35% of the usable
tracks, where buses would have needed over 600 (design review R8). Two 20 um
cell columns and about 40 um of routing make 80 um, and the remaining 40 um
holds the clock leaves, the repair buffers and the grid's via stacks.

Spine and middle gap
~~~~~~~~~~~~~~~~~~~~

The spine carries data west to east on Metal3 and Metal5, at a 0.42 um pitch,
773 tracks each in 325 um. Metal5 also carries grid stripes and Metal3 the cell
pins, so we count about 1,000 usable. The busiest cut is just east of channel
0, with 96 key bits still running east, 128 running-AND bits (64 per half),
about 45 broadcast wires for channel 0 and about 45 of the register write bus,
about 310 in all. The broadcast leaves the middle of the spine on about 55
wires each way, where buses would have needed 4,096 in all.

The key leaves the west zone as 128 selected bits rather than the 256-bit
window. Each chunk byte reaches the ``addr_q`` of two banks (``p`` and
``8 + p``) at the foot of its channel, and each ``addr_q`` bit drives one macro
pin about 400 um up or down the channel. The 1,024 read bits are captured
beside their pins, reduced to 512 by the pair AND inside the channels and to
128 by the running AND along the spine.

The middle gap gives 125 tracks on each of Metal2 and Metal4. Its north half
carries the ``clk_core`` trunk (a wire with twice the minimum width and spacing
takes about 0.82 um) and the reset lines, with room for the trunk buffers
(``sg13g2_buf_16`` is 12 um wide). The south half carries the test wiring.

Macro timing
------------

The macro read path sets the clock plan. The capture flop takes ``A_DOUT``
through one gate (``acc <= dout & (load | acc)``), so ``A_DOUT`` sees about
5 fF against the 64 fF that the SRAM's Liberty allows. The slow corner is the
binding one.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term at the slow corner
     - ns
     - Source
   * - Clock period
     - 8.00
     -
   * - Setup uncertainty
     - -0.25
     - specification
   * - ``A_CLK`` to ``A_DOUT``, 0.19 ns clock slew, 5 fF
     - -6.48
     - kit's slow-corner Liberty of the 512x64 SRAM
   * - 5% late derate on it
     - -0.32
     -
   * - One gate, ``sg13g2_and2_1`` input B, with derate
     - -0.17
     - slow-corner standard-cell Liberty
   * - Wire of about 10 um
     - -0.01
     - estimate
   * - Setup of ``sg13g2_sdfrbp_1``, 0.1 ns data slew, 0.2 ns clock slew
     - -0.32
     - slow-corner standard-cell Liberty
   * - Slack with ideal clocks
     - 0.45
     -
   * - Derate on the unshared leaves of both clock paths, about 0.5 ns each
     - -0.05
     - estimate
   * - Macro clock pins 0.2 to 0.4 ns early
     - +0.2 to +0.4
     - clock plan
   * - Slack on a built tree
     - 0.6 to 0.8
     - estimate, budget at least 0.3 at placement

Over its whole table the SRAM's Liberty gives 6.31 to 6.73 ns at the slow
corner, 3.77 to 4.03 ns at the typical and 2.32 to 2.48 ns at the fast corner,
so only the slow corner is tight. A non-scan ``sg13g2_dfrbp_1`` would need
0.19 ns of setup, but scan insertion replaces all flops, so we budget the
scan flop.

The early macro clock is what makes the read path comfortable, and it costs
the macro inputs nothing at setup. The address and data setup times are
negative at the slow corner (about -0.7 ns on ``A_ADDR`` and -0.8 ns on
``A_DIN`` and ``A_BM``), and the control pins, whose setup is under 0.5 ns,
are launched a whole cycle ahead. The offset also lowers the hold needed at
those inputs by the same amount.

Macro input hold
~~~~~~~~~~~~~~~~

The SRAM's Liberty asks for long hold times on its inputs. At a 0.19 ns clock
slew and a sharp data edge they are:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``A_ADDR``, ``A_BIST_ADDR``
     - 1.02
     - 0.43
   * - ``A_DIN``, ``A_BM``
     - 1.11
     - 0.43

The data must therefore arrive this long after the macro clock, less the
offset, plus the 0.05 ns hold uncertainty. On ``A_ADDR`` that is 0.67 to
0.87 ns after the register clock at the slow corner and 0.28 to 0.38 ns at the
fast corner (design review R11). A flop beside the pins gives only its
clock-to-output, about 0.4 ns at the slow corner into a light load. We launch
every macro input from the spine instead. An ``addr_q`` bit drives about 400 um
of wire, about 40 fF with the pin, and its clock-to-output into that load is
0.50 to 0.55 ns at the slow corner and 0.23 to 0.25 ns at the fast corner,
which covers most of the need. Each ``addr_q`` bit drives one pin, so what
remains is padded at its output, one cell per bit at most (144 in all).

The write-side and BIST inputs are decoded from broadcast fields that travel
0.8 to 2 mm from the middle of the spine through two or three repeaters, so
they arrive after their hold time with margin. Any padding they need goes on
the broadcast wire ahead of its fan-out and not on the decoded pins, which
would take thousands of cells. The hold run at the macro pins at the slow and
fast corners decides.

Clocking
--------

``clk_core`` enters at the middle of the north edge. A designed trunk runs down
the middle gap to the centre of the spine and branches east and west along it
to taps at the four channel columns and the two zones. Each channel tap feeds
the clock pins of its four macros, at mid-strip height, and the channel's
flops. The leaf trees are built by the tree builder with at most eight sinks a
buffer, which is also the fan-out limit that sign-off applies to IHP clocks.
Every clock net above the leaves carries a non-default rule of twice the
minimum width and spacing (0.40 um and 0.42 um on Metal2 to Metal5) over its
whole length. A clock net that the tree builder leaves with more than eight
loads (the ``clk_reg`` root had sixteen) is split by position behind buffers
of its own.

.. code-block:: text

   trunk, north edge to spine centre   = 1893.78 / 2            = 947 um
   spine centre to channels 1 and 2    = 1420.32 - 1138.98      = 281 um
   spine centre to channels 0 and 3    = 1420.32 - 616.30       = 804 um
   spine centre to zone centres        = 1420.32 - 182.48       = 1238 um
   channel tap to macro clock pins     = 324.82 / 2 + about 392 = 555 um
   longest, to a macro in channel 0    = 947 + 804 + 555        = 2306 um

The two zone taps are at the same distance from the trunk, so the port
registers on the west and east edges see the same insertion delay, which is
what both neighbours balance against. The wire on these runs is cheap in RC
(1 mm of a 0.40 um Metal5 wire is about 260 ohm and 0.09 pF, an RC/2 of about
12 ps), so delay is set by the number of buffer stages. A ``sg13g2_buf_16``
driving 0.1 pF takes about 0.20 ns at the slow corner. About three stages for
distance and four for fan-out give an insertion delay near 2 ns at the slow
corner (estimate), against the limit of 3.0 ns. The clock tree script measures
it at every corner.

Skew must stay within 0.6 ns over all sinks, macro pins included. The macro
leaf nets are taken off one fan-out level earlier than the flop leaves, which
puts the macro pins one buffer stage early, 0.2 to 0.4 ns at the slow corner.
The spread among the registers must then stay below 0.6 ns minus the offset,
that is 0.2 to 0.4 ns. Buffer delay roughly halves at the fast corner
(``sg13g2_buf_16`` 0.11 ns against 0.20 ns), so there the macro pins are 0.1 to
0.2 ns early, which meets the rule that they are not later than the
registers (design review R10).

The trunk is wider than minimum for the same 15-year life target as the
supply. The technology LEF gives only DC limits, and a trunk stage's average
charging current (0.1 pF x 1.2 V x 125 MHz = 15 uA) is far below them, so the
width buys margin for the clock's alternating current, for which the LEF gives
no limit. ``clk_reg`` has a small
tree in the north-east corner.

Power
-----

The supply pins are on TopMetal2 only, at five taps per rail along the north
edge and five along the south edge, on a 10 um TopMetal2 strap along each edge.
The two straps of an edge stand 5 um apart, because the kit's recommended rule
TM2.bR asks that much beside TopMetal2 lines wider than 5 um over a parallel
run of 50 um, and signal wires keep the same distance from every wide
TopMetal2 shape. The two rails' taps alternate along each edge, and every
pin runs from the die edge across its strap. Where a VSS tap passes the
outer VDD strap, the strap is opened and VDD crosses the opening on a
TopMetal1 bridge, so that the chip reaches every pin of both rails on
TopMetal2. TopMetal1 stripes run north-south across the whole core, TopMetal2 and Metal5
stripes east-west, and Metal1 follows the cell rails. ``VDD!`` and
``VDDARRAY!`` both join ``VDD``.

The kit's LEF of the SRAM has its supply pins on Metal4 straps, which run
east-west once the strip is turned. ``VSS!`` straps run the full width of the
strip. ``VDD!`` is mostly on short straps in a 38.8 um band next to the pin
edge, and ``VDDARRAY!`` on straps over the array. A TopMetal1 stripe over the
array meets only four of the 68 ``VDD!`` straps. Each strip column therefore
gets a ``VDD`` stripe over the 38.8 um band of its strips, a ``VDD`` stripe
over the array and ``VSS`` stripes. Every channel, the middle gap and the zones
get stripes of both rails over their cell rows, because Metal1 stops at the
macros.

Current
~~~~~~~

The peak workload reads all sixteen banks in each cycle. The SRAM's Liberty gives
the read energy as the internal power of ``A_CLK`` with ``A_MEN`` and
``A_REN`` high and ``A_WEN`` low.

.. list-table::
   :header-rows: 1

   * - Corner of the SRAM's Liberty
     - Read (pJ)
     - Write (pJ)
   * - slow, 1.08 V, 125 C
     - 55.9
     - 66.3
   * - typical, 1.20 V, 25 C
     - 68.9
     - 80.0
   * - fast, 1.32 V, -55 C
     - 87.0
     - 104.6

We use the typical figure, because sign-off computes power and IR drop at the
typical corner. The logic's 50 mW is an estimate until sign-off measures the
workload run.

.. code-block:: text

   macros       = 16 x 68.9 pJ x 125 MHz       = 137.8 mW
   total        = 137.8 + 50 mW                = 187.8 mW   (estimate)
   per rail     = 187.8 mW / 1.2 V             = 157 mA
   with margin  = 1.25 x 157 mA                = 196 mA

Static IR drop
~~~~~~~~~~~~~~

Drop scales with current, so 2% at 1.25 times the power is 1.6% at the
workload's own power, which is what sign-off measures. At 1.2 V that is
19.2 mV per rail. With TopMetal1 at 0.021 ohm/sq and both ends of every stripe
fed, ``N`` stripes of width ``w`` per rail, carrying the current evenly along
their 1893.78 um, drop at their middle:

.. code-block:: text

   TopMetal1     = 0.157 A x 0.021 ohm x 1893.78 um / (8 x N x w)
                 = 0.78 V·um / (N x w)
                 = 7.8 mV with N x w = 100 um (the grid script draws 27 stripes of 3.7 um)
   edge strap    = 78.5 mA per edge / 2840.64 um = 0.0276 mA/um, taps 568 um apart,
                   10 um of TopMetal2 at 0.0145 ohm/sq
                 = 0.0276 mA/um x (568 um)² / 8 x 0.0145 ohm / 10 um  = 1.6 mV
   TopVia2       = 3.9 mA per stripe end through 10 cuts of 2.2 ohm    = 0.9 mV
   total so far  = 10.3 mV of 19.2 mV

The rest, about 9 mV, is left for the via stacks, Metal5, the cell rails and
the macro straps. The stripes over the macro bands carry most of the macro
current, so the even spread is an approximation. Sign-off's IR check on the
routed grid gives the figure.

Current density
~~~~~~~~~~~~~~~

The DC limits come from the kit's process specification (SG13G2 Process
Specification, Rev. 1.2, section 2.15, Maximum Current Densities), and the
platform's technology LEF carries the same figures as ``DCCURRENTDENSITY
AVERAGE``. The specification gives the metals in mA per um of width and every
via in mA per via, for less than 0.01% failures in 11 years at 105 C (its note
A.v). The LEF syntax would read a cut layer's figure per square micron of cut
area, but the kit states it per via, so the check holds each cut to its figure
per cut. Read per area, Via1 to Via4 and TopVia1 would fail by a factor of 2 to
5, which the kit's figures do not support. For lines narrower than 0.36 um on
Metal1 and 0.3 um on Metal2 to Metal5 the specification also gives a fixed
current per line (0.36 mA and 0.6 mA), which is above the width times the
density, so holding every width to the density is on the safe side.

The derated limit is 60% of these figures and the design holds 70% of that,
so every wire and cut is held to 0.42 times the kit's figure at 1.25 times
the workload's current. The kit gives its figures at 11 years and 105 C and no
rule to carry them to 15 years at 125 C, so the 60% is the requirement's own
derating for that life.

.. list-table::
   :header-rows: 1

   * - Layer
     - Process specification
     - LEF
     - Held to (x 0.42)
   * - Metal1
     - 1 mA/um (``JMAXM1``, w > 0.36 um)
     - 1
     - 0.42 mA/um
   * - Metal2 to Metal5
     - 2 mA/um (``JMAXM2`` to ``JMAXM5``, w > 0.3 um)
     - 2
     - 0.84 mA/um
   * - TopMetal1
     - 15 mA/um (``JMAXM6``)
     - 15
     - 6.3 mA/um
   * - TopMetal2
     - 16 mA/um (``JMAXM7``)
     - 16
     - 6.72 mA/um
   * - Via1 to Via4 (0.19 um)
     - 0.4 mA/Via (``JMAXVIA1`` to ``JMAXVIA4``)
     - 0.4
     - 0.168 mA per cut
   * - TopVia1 (0.42 um)
     - 1.4 mA/Via (``JMAXTVIA1``)
     - 1.4
     - 0.588 mA per cut
   * - TopVia2 (0.9 um)
     - 10 mA/Via (``JMAXTVIA2``)
     - 10
     - 4.2 mA per cut

The current of one rail at 1.25 times the workload is 196 mA, so an even share
is 19.6 mA for each of the ten taps. We size for twice the even share,
because the grid does not share the current evenly and the stripe under a tap
takes more than its neighbours.

.. code-block:: text

   tap and edge strap   39 mA / 6.72 mA/um        at least 5.8 um, 10 um used (67 mA)
   stripe end           2 x 196 mA / (2 x 20)     = 9.8 mA, with 20 stripes or more
   TopMetal1 stripe     9.8 mA / 6.3 mA/um        at least 1.6 um, 3.7 um used (23 mA)
   TopVia2 at a stripe  9.8 mA / 4.2 mA           at least 3 cuts, 6 fit in 3.7 x 10 um
   one macro, one rail  1.25 x 137.8 mW / 16 / 1.2 V  = 9.0 mA
   TopVia1 per macro    9.0 mA / 0.588 mA         at least 16 cuts
   Via4 per macro       9.0 mA / 0.168 mA         at least 54 cuts

A stripe crossing the 64 ``VDD!`` straps of one strip makes 64 via stacks,
each of several TopVia1 and Via4 cuts, far more than the counts above, and the
same holds for ``VDDARRAY!`` and ``VSS!``. The tightest point is the 0.44 um
Metal1 rail, which carries 0.185 mA at the limit. A fully filled row between
two stacks about 142 um apart (20 stripes per rail, fewer than built) draws about 62 uA at 1.25
times the logic's average power per unit of cell area (estimate).

The check (``make check-current``) reads the per-segment currents of
sign-off's IR analysis, scales them by 1.25 and holds every wire and cut to the
table above. Widths and cut counts come from the layout that sign-off wrote
beside the currents. Its report is a hand-off item.

Test
----

All flops are scan flops in eight chains, ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_reg``. Chains are ordered
by location, no chain mixes clocks, and none ends on a synchronizer's first
stage. With about 4,500 flops, of which about 90 are on ``clk_reg``, the core
chains hold about 630 flops each, so one load takes 630 x 40 ns = 25 us at the
25 MHz shift clock (estimate until scan insertion). ``scan_out`` is tied low in
the RTL and rewired by scan insertion.

``test_mode`` enables all clock gates through the test enable of
``sg13g2_slgcp_1``, bypasses both reset synchronizers so that the resets are
controlled from their pins, and holds ``A_MEN`` and ``A_BIST_MEN`` low, so
shifting never writes a macro.

The memory BIST controller runs March C- on all sixteen macros in parallel
through their BIST ports, with the elements::

    any(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  any(r0)

It runs once with the solid background and once with the checkerboard, then a
pass that writes the inverted checkerboard through the bit write mask with only
the even bits enabled and reads it back. The patterns are defined in
Yasso-MRC interface, section Memory BIST. At one operation per cycle a run is
2 x 10 x 512 + 2 x 512 = 11,264 operations plus the controller's start and
finish. Read data is compared on the capture flops, so ``A_DOUT`` keeps its
single load, and each macro's compare returns one fail bit, which sets its bit
of ``BIST_STATUS.MACRO_FAIL``. ``A_BIST_CLK`` shares the leaf net of
``A_CLK``, so BIST runs at the functional clock with the same read path.

Entry into and exit from BIST, and what the key stream, the update engine and
``RULE_ENABLE`` do there, are given in Yasso-MRC interface, section Memory
BIST. An RTL assertion checks that both macro ports are idle the edge before
and after every ``A_BIST_EN`` change.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - Figure
     - Value
     - Source
   * - Macro area
     - 16 x 150,102 um² = 2.402 mm²
     - kit's LEF of the SRAM
   * - Cell area
     - 0.45 mm²
     - estimate, exact from synthesis
   * - Core
     - 2840.64 x 1893.78 um
     - derived, 53% and 1.5:1
   * - Spine, zones
     - 324.82 um, 364.96 um
     - derived
   * - Channels, gaps
     - 120 um, 20 um, middle 60 um
     - chosen, checked against tracks
   * - Latency
     - 8 cycles (bound 10)
     - pipeline
   * - Read-path slack at the slow corner
     - 0.45 ns ideal, 0.6 to 0.8 ns built
     - kit Liberty and estimate
   * - Macro input hold at slow, fast
     - 1.02 to 1.11 ns, 0.43 ns
     - kit's SRAM Liberty
   * - Clock insertion, skew
     - about 2 ns, within 0.6 ns
     - estimate, measured by the clock script
   * - Peak power
     - 137.8 mW macros + 50 mW logic
     - kit Liberty and estimate
   * - Static IR drop
     - 10.3 mV of 19.2 mV in the upper grid
     - estimate, measured by sign-off
   * - Current-density sizing
     - 10 um taps, N x w near 100 um of TopMetal1 stripes per rail
     - technology LEF limits x 0.42
