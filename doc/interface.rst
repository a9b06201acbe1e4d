Yasso-MRC interface
===================

This document gives everything that is seen at the ports and in the register
map of ``yasso_mrc``: port tables, the key and result streams, the register
port protocol, every register, and the outcome wherever two requests meet on
one register, row, counter or macro. The testbench and its reference model are
written from it. Edges are rising edges of ``clk_core`` unless ``clk_reg`` is
named, and "edge 0" is the edge that accepts a key.

Ports
-----

Key stream (west edge, ``clk_core``)

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
``hdr_valid``   in    1      A header window is offered.
``hdr_ready``   out   1      The block can take a header (from a flop).
``hdr_data``    in    256    Normalized header window, byte ``j`` is
                             ``hdr_data[8j+7:8j]``, ``j`` = 0 to 31.
``hdr_meta``    in    16     Metadata, returned unchanged on ``res_meta``.
=============== ===== ====== ==================================================

Result stream (east edge, ``clk_core``, no backpressure)

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
``res_valid``   out   1      One result, high for exactly one cycle per key.
``res_match``   out   128    Bit ``r`` set when rule ``r`` matched. Bits from
                             ``NUM_RULES`` up are always 0.
``res_hit``     out   1      At least one rule matched.
``res_first``   out   7      Lowest-numbered matching rule, 0 with no hit.
``res_count``   out   8      Number of matching rules, 0 to 128.
``res_ports``   out   12     OR of the tool-port masks of the matching rules.
``res_meta``    out   16     ``hdr_meta`` of the key.
=============== ===== ====== ==================================================

Register port (north edge, ``clk_reg``)

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
``reg_req``     in    1      Four-phase request.
``reg_write``   in    1      1 for a write, 0 for a read.
``reg_addr``    in    12     Word address (one 32-bit register per address).
``reg_wdata``   in    32     Write data.
``reg_ack``     out   1      Four-phase acknowledge.
``reg_rdata``   out   32     Read data, valid while ``reg_ack`` is high.
=============== ===== ====== ==================================================

Clocks, resets and test (north and south edges)

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
``clk_core``    in    1      Core clock, 125 MHz (40 ns in scan shift).
``rst_core_n``  in    1      Core reset, active low, asynchronous assertion.
``clk_reg``     in    1      Register-port clock, 50 MHz, asynchronous to
                             ``clk_core`` (40 ns in scan shift).
``rst_reg_n``   in    1      Register-port reset, active low.
``test_mode``   in    1      Scan test: enables every clock gate, bypasses the
                             reset synchronizers, holds both macro enables
                             low. 0 in normal operation.
``scan_en``     in    1      Scan shift enable.
``scan_in``     in    8      Scan chain inputs, chain ``k`` on bit ``k``.
``scan_out``    out   8      Scan chain outputs.
``mbist_en``    in    1      Memory BIST mode request (``clk_core``).
``mbist_start`` in    1      Starts a BIST run (``clk_core``, rising edge).
``mbist_done``  out   1      The last BIST run has finished.
``mbist_fail``  out   1      The last BIST run found a fault.
=============== ===== ====== ==================================================

Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_reg``.
``mbist_en`` and ``mbist_start`` are synchronous to ``clk_core``. The
test inputs are held static in functional operation.

Key stream
----------

A key is accepted at an edge where ``hdr_valid`` and ``hdr_ready`` are both
high. ``hdr_valid`` may fall before its header is accepted. Only an accepted
header is a key. ``hdr_ready`` is low in the cycle after an acceptance, so at
most one key is taken every two cycles (62.5 Mkeys/s). ``hdr_ready`` is also
low during the core reset, and from the edge that samples ``mbist_en`` high
until BIST exit has completed (see Memory BIST), and high in every other
cycle. It never depends on ``hdr_valid`` in the same
cycle, and the register-port reset never affects it.

The key has sixteen byte chunks. Chunk ``i`` is header byte ``SELECT[i]`` of
the accepted window. Rule ``r`` matches a key when its enable bit is set and,
for every chunk ``i``::

    (chunk[i] & MASK[r][i]) == (VALUE[r][i] & MASK[r][i])

The result of a key accepted at edge 0 is driven after edge 7: ``res_valid``
is high between edges 7 and 8, and the replicator samples it at edge 8. The
latency is exactly 8 cycles for every key. All ``res_*`` outputs other than
``res_valid`` hold the last result until the next one, and are 0 after reset.

``res_match`` bit ``r`` is the match of rule ``r`` for ``r`` below
``NUM_RULES``. ``res_hit`` is the OR of ``res_match``, ``res_first`` the index
of its lowest set bit (0 with no hit), ``res_count`` the number of set bits, and
``res_ports`` the OR of ``PORT_MASK[r]`` over every set bit ``r``.

A key's stages read the configuration at fixed edges, counted from its
acceptance edge 0:

=========================== ======= =========================================
State                       Edge    Read by
=========================== ======= =========================================
``SELECT``                  1       key builder
rule tables                 2, 3    banks (even chunk at 2, odd chunk at 3)
``RULE_ENABLE``, write mask 5       match combine
``PORT_MASK``               6       resolution
port counters               8       counters (increment)
=========================== ======= =========================================

Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until it sees ``reg_ack``. The block raises ``reg_ack`` when the
access has been done in the core; for a read ``reg_rdata`` is valid while
``reg_ack`` is high. The host then drops ``reg_req``, and the block drops
``reg_ack`` at the first ``clk_reg`` edge that sees ``reg_req`` low. The host
may raise the next request once ``reg_ack`` is low. ``reg_rdata`` is 0 after
the register-port reset and holds the last read data otherwise.

Each transfer is carried out in the core at one ``clk_core`` edge, called the
access edge ``A`` below. A write changes its register at ``A``; a read returns
the value the register held just before ``A``. ``A`` lies between the host's
``reg_req`` rising and the block's ``reg_ack`` rising. The register side
launches a transfer at the first ``clk_reg`` edge that sees ``reg_req`` high
and the crossing idle, ``A`` is the fifth ``clk_core`` edge after the launch,
and ``reg_ack`` rises at the third ``clk_reg`` edge after ``A``. The crossing
returns to idle without waiting for the host: the next launch is possible at
the third ``clk_reg`` edge after the third ``clk_core`` edge after ``reg_ack``
rises, or as soon as the host has dropped and raised ``reg_req`` again,
whichever is later.

Reads of unmapped addresses return 0, and writes to them and to read-only
registers are ignored. Bits marked reserved read 0.

Register map
~~~~~~~~~~~~

=============== ==================== ====== =====================================
Address         Name                 Access Reset value
=============== ==================== ====== =====================================
0x000           ``ID``               RO     0x594D_5243
0x001           ``PARAMS``           RO     see below
0x002           ``STATUS``           RO/W1C 0
0x003           ``BIST_STATUS``      RO     0
0x008 - 0x00B   ``SELECT0`` - ``3``  RW     0x0302_0100, 0x0706_0504,
                                            0x0B0A_0908, 0x0F0E_0D0C
0x010           ``STAGE_INDEX``      RW     0
0x011 - 0x014   ``STAGE_VALUE0`` -3  RW     0
0x015 - 0x018   ``STAGE_MASK0`` - 3  RW     0
0x019           ``COMMIT``           WO     reads 0
0x020 - 0x023   ``RULE_ENABLE0`` - 3 RW     0
0x030           ``COUNTER_CLEAR``    WO     reads 0
0x040 - 0x04B   ``PORT_COUNT0`` - 11 RO     0
0x100 - 0x17F   ``PORT_MASK0`` - 127 RW     0
=============== ==================== ====== =====================================

``PARAMS``: bits 7:0 ``NUM_RULES``, bits 15:8 the number of tool ports (12),
bits 23:16 the latency in cycles (8).

``SELECT``\ ``k``: byte ``j`` (bits ``8j+4:8j``) is the selector of chunk
``4k+j``, a header byte index from 0 to 31. Bits 7:5 of each byte are reserved.
After reset chunk ``i`` takes header byte ``i``.

``STAGE_INDEX``: bits 6:0, the rule that the next commit writes.

``STAGE_VALUE``\ ``k`` and ``STAGE_MASK``\ ``k``: byte ``j`` is the value or
mask of chunk ``4k+j``. A mask bit of 1 compares the key bit, 0 ignores it, so
a mask of 0 accepts every byte.

``COMMIT``: a write with bit 0 set starts a rule write of the staged rule
(see Rule writes). A write with bit 0 clear does nothing.

``RULE_ENABLE``\ ``k``: bit ``j`` enables rule ``32k+j``. Only the host writes
this register. Bits of rules from ``NUM_RULES`` up read 0 and ignore writes.

``COUNTER_CLEAR``: each set bit ``p`` (11:0) clears ``PORT_COUNT``\ ``p``.

``PORT_COUNT``\ ``p``: the number of results whose ``res_ports`` bit ``p`` was
set, 32 bits, wrapping from 0xFFFF_FFFF to 0.

``PORT_MASK``\ ``r``: bits 11:0, the tool ports of rule ``r``. Entries from
``NUM_RULES`` up read 0 and ignore writes.

``STATUS``

===== ==================== ====== ==============================================
Bit   Name                 Access Meaning
===== ==================== ====== ==============================================
0     ``UPDATE_BUSY``      RO     A rule write is in progress, or its rule is
                                  still masked (from the commit's access edge
                                  until the mask is released).
1     ``BIST_MODE``        RO     The block is in BIST, from the edge that
                                  samples ``mbist_en`` high until exit has
                                  completed.
8     ``COMMIT_BUSY``      W1C    A commit was refused because a rule write was
                                  in progress.
9     ``COMMIT_BIST``      W1C    A commit was refused in BIST mode.
10    ``COMMIT_RANGE``     W1C    A commit was refused because ``STAGE_INDEX``
                                  was not below ``NUM_RULES``.
11    ``WRITE_ABANDONED``  W1C    A rule write was abandoned at BIST entry.
12    ``TRANSFER_DROPPED`` W1C    A register transfer pending across a core
                                  reset was acknowledged without effect.
22:16 ``UPDATE_RULE``      RO     The rule of the last accepted commit.
===== ==================== ====== ==============================================

Writing 1 to a sticky (W1C) bit clears it. When a sticky bit is set and
cleared at the same edge, it ends up set. A refused commit changes nothing
else.

``BIST_STATUS``

===== =============== ==========================================================
Bit   Name            Meaning
===== =============== ==========================================================
15:0  ``MACRO_FAIL``  Bit ``b`` set when macro ``b`` failed a compare in the
                      last run.
16    ``DONE``        The last run has finished (as ``mbist_done``).
17    ``FAIL``        Any bit of ``MACRO_FAIL`` (as ``mbist_fail``).
18    ``RUNNING``     A run is in progress.
===== =============== ==========================================================

``BIST_STATUS`` is cleared by the core reset and when a run starts, and keeps
its value through BIST exit.

Rule writes
-----------

A commit accepted at access edge ``A`` copies ``STAGE_INDEX``,
``STAGE_VALUE`` and ``STAGE_MASK`` as they were just before ``A`` into the
update engine's own registers. The host may restage at once; later staging
writes do not affect the write in progress.

The engine then writes the rule's bit into all 512 rows of the eight banks of
its half, one row per cycle. It uses an edge for a row only when no key reads
a bank there: an edge ``e`` is free when neither ``e - 2`` nor ``e - 3``
accepted a key and ``e - 2`` comes before ``T``, the first edge that samples
``mbist_en`` high (see Memory BIST). A write whose last row is written at
``T + 1`` completes and is not abandoned. It writes a row at every free edge
from ``A + 2`` on, and releases the mask at the third edge after the last row
is written. Keys never wait for the engine. With no key traffic, the last row
is written at ``A + 513`` and the release comes at ``A + 516``. Under the
peak workload no edge is free and the write waits for gaps.

From ``A`` until the release, the rule under write is masked in every result:
its ``res_match`` bit is 0 and it adds nothing to ``res_hit``, ``res_first``,
``res_count`` or ``res_ports``, whatever its enable bit. The mask is released
only after every key that read a bank while the write was in progress has
taken its match at edge 5, and ``UPDATE_BUSY`` falls with the release. A key
whose edge 5 comes after the release sees the new rule, matched if and only if
its enable bit is set at that edge. A key whose edge 5 is at or before ``A``
sees the old rule.

So a testbench sees, for keys whose edge 5 falls between the commit's request
and the first read of ``STATUS`` that shows ``UPDATE_BUSY`` clear, either the
old rule's result, the new rule's result, or the rule masked. It never sees a
match that neither the old nor the new rule gives.

A commit is refused, with its sticky bit set in ``STATUS``, when
``UPDATE_BUSY`` is set (``COMMIT_BUSY``), when the block is in BIST mode or
``mbist_en`` is high at ``A`` (``COMMIT_BIST``), or when ``STAGE_INDEX`` is not
below ``NUM_RULES`` (``COMMIT_RANGE``). Where several apply, all their bits
are set.

The host alone writes ``RULE_ENABLE``. It may set or clear the bit of the rule
under write at any time; the value at a key's edge 5 after the release decides
that key's match.

Table contents are undefined after power-up, after a core reset and after
BIST, except as Memory BIST, Run states for a completed run. The host must
rewrite every rule before it enables it. A key matched
against an enabled rule that has not been written since the last core reset
or BIST gives an undefined result for that rule.

Where requests meet
-------------------

Configuration against keys in flight
  A write to ``SELECT``, ``RULE_ENABLE`` or ``PORT_MASK`` at access edge ``A``
  applies to a key whose reading edge (table above) is after ``A``. A key
  whose reading edge is ``A`` or earlier uses the old value.

Rule write against keys
  As in Rule writes: a key sees the old rule, the new rule, or the rule
  masked, never a mixture.

Enable write against the rule under write
  The mask wins until the release. After it, the enable bit at edge 5 decides.
  The engine never writes ``RULE_ENABLE``.

Counter clear against an increment
  Counter ``p`` increments at a key's edge 8 when its ``res_ports`` bit ``p``
  is set. A clear at access edge ``A`` and an increment at the same edge leave
  the counter at 0: the clear wins and that packet is not counted. An
  increment at an edge after ``A`` counts from 0. A read at ``A`` returns the
  value before the increment of edge ``A``.

Commit while busy or in BIST
  Refused and flagged, as in Rule writes.

Two register transfers
  The register port carries one transfer at a time, in the host's order.

BIST against keys and rule writes
  See Memory BIST.

Resets
------

Each reset is asserted asynchronously and released through its own synchronizer
on its own clock, two edges after the pin rises. Both clocks run during either
reset. Outside a reset either clock may stop, and the block continues where it
stopped. With ``test_mode`` high both synchronizers are bypassed.

Core reset (``rst_core_n``)
  Clears the key pipeline (no result leaves for a key accepted before the
  reset), ``SELECT``, staging, ``RULE_ENABLE``, ``PORT_MASK``, the counters,
  the update engine and its mask, ``STATUS`` (except the drop flag set on
  release, below), ``BIST_STATUS`` and the BIST controller. ``hdr_ready`` is
  low during the reset and is high again from the fourth ``clk_core`` edge
  after ``rst_core_n`` rises at the latest, unless ``mbist_en`` is high, when
  it stays low until that entry's exit has completed. A key offered from the
  release on is accepted at the first edge that sees ``hdr_ready`` high. The
  rule tables become undefined. ``res_valid`` is low during the reset and until
  the first result, and the other ``res_*`` outputs are 0.

  A register transfer that was launched into the core before the reset and is
  still pending at its release is acknowledged after the release without
  taking effect: the core answers it at the fourth ``clk_core`` edge after
  ``rst_core_n`` rises, and ``reg_ack`` rises at the third ``clk_reg`` edge
  after that. A read returns 0, and ``STATUS.TRANSFER_DROPPED`` is set. It
  is never carried out on the freshly reset state. The register side learns of
  the core reset through a synchronizer and launches no new transfer while the
  core is in reset. After ``rst_core_n`` rises, the core shows itself out of
  reset at its third edge, and the register side may launch from the third
  ``clk_reg`` edge after that. A host request raised meanwhile waits and is
  then carried out normally. A transfer launched within three ``clk_reg``
  edges after ``rst_core_n`` falls, before the register side has seen the
  reset, is one of the pending ones above.

  A transfer that was carried out just before the core reset, but whose
  acknowledge the reset cleared before the register side saw it, is also
  answered without effect: its change was undone by the reset anyway. So a
  transfer that meets a core reset either completes normally (a read returns
  the register's value before the reset) or is answered with read data 0 and
  ``TRANSFER_DROPPED`` set. Only a transfer launched after the register side
  has seen the reset sees the reset values.

Register-port reset (``rst_reg_n``)
  Drops ``reg_ack``, clears ``reg_rdata`` and returns the register side of the
  crossing to idle. The key stream, the configuration and the core side are
  not touched. A transfer launched into the core before the reset may or may
  not take effect: a write either changes its register as requested or does
  nothing, and no other register changes. After the release the register side
  waits until the core side's acknowledge has been seen low before it takes a
  request, and the first launch is no earlier than the fifth ``clk_reg`` edge
  after ``rst_reg_n`` rises. A host request that is still high at the release
  is taken as a new transfer, so a write that had already been carried out,
  including a ``COMMIT``, a W1C write or a ``COUNTER_CLEAR``, can then take
  effect twice.

Minimum lengths
  ``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles (128 ns),
  and ``rst_reg_n`` for at least 8 ``clk_reg`` cycles (160 ns), with both
  clocks running. The core length covers the request synchronizer settling to
  the real request level (the core reset does not clear it), the register
  side seeing the reset, and a transfer that completed just before the reset
  clearing its request. The register length covers a transfer in flight in
  the core finishing and its acknowledge being seen low. At power-up both
  resets must be asserted together for the longer of the two.

Memory BIST
-----------

Entry
  Let ``T`` be the first edge that samples ``mbist_en`` high. A key accepted
  at ``T`` is processed normally and gives its result. ``hdr_ready`` is low
  from ``T``. A rule write in progress is abandoned at ``T`` with
  ``STATUS.WRITE_ABANDONED`` set (unless its last row is written at ``T + 1``,
  see Rule writes), and its rule stays masked until BIST exit
  clears ``RULE_ENABLE``. ``STATUS.BIST_MODE`` is set from ``T``. Both macro
  ports stay idle while the pipeline drains and for a cycle before and after
  the macros' BIST enable changes. The block is ready for a run 12 edges after
  ``T``. A ``mbist_start`` rising edge seen at ``T`` or later is held until
  then. One seen before ``T`` is ignored. A
  core reset during BIST leaves the tables undefined, as any core reset does,
  and the controller then starts a new entry if ``mbist_en`` is still high.

Run
  A rising edge on ``mbist_start`` in BIST mode starts a run on all sixteen
  macros in parallel through their BIST ports: March C- over all 512 words
  with a solid background (all 0) and with a checkerboard background (bit
  ``i`` of word ``a`` is ``i[0] XOR a[0]``), then a bit write mask pass that
  writes the inverted checkerboard with only even bits enabled and reads the
  result. Each read is compared on the bank's capture flops, and any mismatch
  sets that macro's ``MACRO_FAIL`` bit. At the end ``mbist_done`` rises and
  ``mbist_fail`` shows whether any macro failed. A run has 11,264 macro
  operations and ``mbist_done`` rises 11,268 edges after the start edge.
  ``BIST_STATUS`` changes one edge after the start edge (``RUNNING`` set,
  ``DONE``, ``FAIL`` and ``MACRO_FAIL`` cleared). During a run ``mbist_fail``
  and ``MACRO_FAIL`` show the faults found so far. ``mbist_start`` during a
  run is ignored. A ``mbist_start`` already high when a core reset ends is not
  a rising edge. A run that completes leaves every bit of word ``a`` at the
  inverse of ``a[0]``. Otherwise BIST leaves the tables undefined.

Exit
  When ``mbist_en`` is sampled low, a run in progress is stopped (``DONE``
  stays 0), both macro ports idle around the BIST enable change,
  ``RULE_ENABLE`` is cleared, the mask of an abandoned rule write is released,
  ``STATUS.BIST_MODE`` falls and ``hdr_ready`` rises, all within 12 edges. This
  holds too when ``mbist_en`` is sampled low at the edge at which
  ``mbist_done`` would rise: the run is stopped there, ``mbist_done`` stays low
  and ``DONE`` stays 0. ``RULE_ENABLE`` is cleared and the mask released no
  later than the edge at which ``BIST_MODE`` falls, and ``hdr_ready`` rises
  after it. A ``RULE_ENABLE`` write at or before that edge may be lost.
  ``mbist_done``, ``mbist_fail`` and ``BIST_STATUS`` keep the last run's
  result. A compare still in flight when a run is stopped may set a
  ``MACRO_FAIL`` bit up to two edges after ``mbist_en`` is sampled low. Every
  rule must be rewritten before it is enabled again.

``mbist_en`` must stay at each level for at least 16 edges. Exit cannot be
interrupted, so a new rise within that time would only start its entry after
exit has completed.

Commits are refused while ``mbist_en`` is high or the block is in BIST mode.
Configuration, counters and the register port work normally in BIST mode.
