.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of the engine
.. ============================================================================

=====================================================
ocd_engine: Interface
=====================================================

1. Description
==============

``ocd_engine`` decodes the child occupancy of octree nodes for one slice of a
point-cloud stream. Software configures a slice and starts it over an
AXI4-Lite port. The host then sends the slice's arithmetic-coded bitstream on
a 64-bit AXI4-Stream port and the occupied nodes of each depth on the node
port. Every node leaves with its 8-bit child occupancy on the occupancy port,
in the order in which it arrived. The engine decodes one bin per core cycle,
so a node takes eight cycles in steady state.

The decoding rules themselves (patterns, range split, adaptation) are given
in *ocd_engine: Octree Occupancy Decoder Engine*, sections 7 and 8.

The engine has one parameter.

============== ======= ========= ==========================================
Parameter      Default Range     Effect
============== ======= ========= ==========================================
``LOOKAHEAD``  3       2 to 6    nodes in flight and output queue of
                                 max(4, ``LOOKAHEAD``) entries, with one
                                 more cycle per node at 2
============== ======= ========= ==========================================

2. Ports
========

Every input is captured by a register at the port. Every output comes from a
register. A valid or ready output also passes one AND gate with its domain's
synchronized reset, so it is low whenever that domain is in reset.

The ports are listed below in the order of the module header.

==================== ===== ===== =========== ======================================
Port                 Dir   Width Clock       Function
==================== ===== ===== =========== ======================================
``clk``              in    1                 core clock, 850 MHz
``axi_phase``        in    1     ``clk``     high in the ``clk`` cycle before each
                                             rising edge of the chip's 425 MHz clock
``rst_n``            in    1     async       core domain reset, active low
``axil_rst_n``       in    1     async       AXI domain reset, active low
``bs_tdata``         in    64    ``clk``     bitstream data, byte 0 in bits 7:0
``bs_tkeep``         in    8     ``clk``     byte qualifiers, read on the last beat
``bs_tlast``         in    1     ``clk``     last beat of the slice's bitstream
``bs_tvalid``        in    1     ``clk``     beat valid
``bs_tready``        out   1     ``clk``     beat accepted
``node_data``        in    40    ``clk``     ``{depth[3:0], morton[35:0]}``
``node_valid``       in    1     ``clk``     node valid
``node_ready``       out   1     ``clk``     node accepted
``occ_data``         out   44    ``clk``     ``{morton[35:0], occupancy[7:0]}``
``occ_valid``        out   1     ``clk``     occupancy valid
``occ_ready``        in    1     ``clk``     occupancy accepted
``axil_awaddr``      in    12    ``axi_clk``  write address
``axil_awvalid``     in    1     ``axi_clk``  write address valid
``axil_awready``     out   1     ``axi_clk``  write address accepted
``axil_wdata``       in    32    ``axi_clk``  write data
``axil_wstrb``       in    4     ``axi_clk``  write byte strobes
``axil_wvalid``      in    1     ``axi_clk``  write data valid
``axil_wready``      out   1     ``axi_clk``  write data accepted
``axil_bresp``       out   2     ``axi_clk``  write response (OKAY 0, SLVERR 2)
``axil_bvalid``      out   1     ``axi_clk``  write response valid
``axil_bready``      in    1     ``axi_clk``  write response accepted
``axil_araddr``      in    12    ``axi_clk``  read address
``axil_arvalid``     in    1     ``axi_clk``  read address valid
``axil_arready``     out   1     ``axi_clk``  read address accepted
``axil_rdata``       out   32    ``axi_clk``  read data
``axil_rresp``       out   2     ``axi_clk``  read response (OKAY 0, SLVERR 2)
``axil_rvalid``      out   1     ``axi_clk``  read data valid
``axil_rready``      in    1     ``axi_clk``  read data accepted
``scan_en``          in    1     ``clk``     scan shift enable
``test_mode``        in    1     static      opens every clock gate
``scan_in``          in    8     ``clk``     scan chain inputs
``scan_out``         out   8     ``clk``     scan chain outputs
==================== ===== ===== =========== ======================================

A transfer on a valid/ready port takes place at a rising edge of its clock
with both signals high. The response bits ``axil_bresp[0]`` and
``axil_rresp[0]`` are always 0. The scan ports are tied off in the RTL
(``scan_out`` is 0 and ``scan_in`` and ``scan_en`` are not read) and are
connected when the chains are stitched in the layout.

3. Clocks and Modes
===================

3.1 Clocks
----------

The block has one clock input. The AXI clock is made inside the block by a
clock gate on ``clk``.

============ ==================================== ========= ======
Clock        Source                               Period    Mode
============ ==================================== ========= ======
``clk``      port ``clk``                         1,176 ps  func
``axi_clk``  divider clock gate, divide by 2      2,352 ps  func
``scan_clk`` port ``clk``                         10 ns     shift
============ ==================================== ========= ======

``axi_clk`` rises on alternate rising edges of ``clk`` and is high for half
a ``clk`` period. Signals between the two domains are ordinary timed paths
of one ``clk`` period, so no handshake between the domains depends on
synchronizer latency.

3.2 AXI clock phase
-------------------

The divider enable is a register that loads ``~axi_phase & ~enable`` at each
rising edge of ``clk``, and the gate passes the next ``clk`` pulse when the
enable is high. With ``axi_phase`` high in the ``clk`` cycle that ends at a
chip AXI edge, ``axi_clk`` rises exactly on the chip's AXI edges. The
divider has no reset, so neither domain reset stops or shifts ``axi_clk``.
It never passes two consecutive ``clk`` pulses.

The outcome of every ``axi_phase`` pattern is given below.

============================= ==============================================
``axi_phase``                 ``axi_clk``
============================= ==============================================
alternates, as specified      425 MHz, aligned with the chip's AXI clock
held low                      425 MHz, phase set by the divider's start state
held high                     stopped
high in two cycles in a row   the pulse after the first high cycle is
                              dropped, and the phase follows the second
wrong phase at start          corrected within two cycles of a well-formed
                              ``axi_phase``
============================= ==============================================

A stopped ``axi_clk`` also stops the AXI reset synchronizer and holds the
core reset register, so neither domain enters or leaves reset until
``axi_clk`` runs again.

3.3 Modes
---------

The engine has two modes.

========= ============= ============ =======================================
Mode      ``test_mode`` ``scan_en``  Behaviour
========= ============= ============ =======================================
func      0             0            normal operation
shift     1             1            every clock gate open, every register
                                     but the reset synchronizers shifts on
                                     ``scan_clk``
========= ============= ============ =======================================

4. Resets
=========

4.1 Reset timing
----------------

Each domain has its own active-low reset input, which feeds a two-register
synchronizer on that domain's clock. Neither register has an asynchronous
clear, so both the assertion and the release of a reset take effect on a
clock edge, and an asynchronous reset never reaches the other domain between
edges. Every other AXI register resets synchronously from the AXI
synchronizer's output. The core synchronizer feeds a core reset register
that loads only at the ``clk`` edges where ``axi_clk`` rises, and every other
core register resets from that register.

The AXI domain is in reset from the third rising edge of ``axi_clk`` after
``axil_rst_n`` falls until the second rising edge after it rises. The core
reset register is set at the first ``axi_clk`` edge from the third ``clk``
edge after ``rst_n`` falls, and it is cleared at the first ``axi_clk`` edge
from the third ``clk`` edge after ``rst_n`` rises. The core domain is in
reset from the ``clk`` edge after the register is set until the edge at
which it is cleared. The valid and ready outputs of a domain are low from
the edge at which its reset is set (the second ``axi_clk`` edge after the
fall for the AXI domain) until the edge at which it is cleared.

The AXI port closes the core-domain addresses at the ``axi_clk`` edge at
which the core reset register is set, before the core's registers are first
reset, and reopens them one ``axi_clk`` cycle after the edge at which the
register is cleared. No handshake for a core-domain address therefore
completes while the core is in reset.

A reset must be held low for at least **8** ``clk`` cycles with ``clk`` and
``axi_phase`` running. For ``axil_rst_n`` that is four ``axi_clk`` cycles.

4.2 Effect of each reset
------------------------

The effect of each reset alone is listed below. Both resets together have
the effects of each.

================ ==========================================================
Reset            Effect
================ ==========================================================
``rst_n``        Clears the atlas, the window, the decoder, the output
                 queue, the slice state, ``STATUS`` and the counters. A
                 slice under way is abandoned and a table initialization
                 under way stops. Table contents are kept. ``node_ready``,
                 ``bs_tready`` and ``occ_valid`` are low. AXI-domain
                 registers keep their values and stay accessible.
``axil_rst_n``   Clears the AXI register file to its reset values and drops
                 any pending AXI response. ``axil_awready``,
                 ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
                 ``axil_rvalid`` are low. A slice under way continues with
                 the settings it was started with.
================ ==========================================================

4.3 Accesses around a reset
---------------------------

Requests that meet a reset have the outcomes below. The core enters reset
at the ``axi_clk`` edge at which the core reset register is set (section
4.1). An AXI cycle "starts in core reset" when the register is set at the
rising edge of ``axi_clk`` that begins the cycle.

================================== =========================================
Case                               Outcome
================================== =========================================
AXI access during an AXI reset     never accepted, no response
AXI access waiting when the AXI    ``awready`` or ``arready`` rises in the
domain leaves reset                second ``axi_clk`` cycle after reset, so
                                   an access presented in the first cycle
                                   is accepted at the end of the second
AXI-domain address during a core   accepted and answered normally, and
reset                              ``RESET_STATE`` reads 1
core-domain address in an AXI      ``awready`` and ``arready`` stay low,
cycle that starts in core reset    also in the first AXI cycle after the
                                   core leaves reset, so an access waiting
                                   then is accepted at the end of the second
core-domain access accepted at     completes with SLVERR in the cycle
the edge at which the core enters  after the handshake, also for a
reset                              command, reads 0, no effect
command accepted and not answered  completes with SLVERR. A start is
when the core enters reset         abandoned by the reset, an
                                   initialization stops part way, and a
                                   table write may have reached any of
                                   the row's four 16-bit entries, each of
                                   which holds its old or its new value.
                                   A table read leaves ``TABLE_DATA``
                                   unchanged.
core-domain read in the first      answered with the reset values
cycles after a core reset          (``STATUS`` and counters 0)
command accepted before an AXI     takes effect at most once, and only if
reset                              it reached the core before the AXI
                                   domain entered reset. Its response is
                                   dropped.
TABLE_CMD read under way at an     the row is read, and the result is
AXI reset                          dropped, so ``TABLE_DATA`` keeps its
                                   reset value 0
node or beat offered during a      not accepted, because ``node_ready`` and
core reset                         ``bs_tready`` are low
node or beat offered after a core  not accepted until the next
reset                              ``CONTROL.start``, because
                                   ``node_ready`` and ``bs_tready`` stay
                                   low
occupancy queued at a core reset   dropped, and ``occ_valid`` stays low
                                   until a result of the next slice
================================== =========================================

An AXI reset alone never creates a command, and a core reset alone never
leaves an accepted AXI access without its response. Software that resets the
AXI domain alone reads ``STATUS`` to learn the state of the core.

5. Stream Ports
===============

5.1 Bitstream input
-------------------

The bitstream of a slice is a sequence of bytes. Byte k of a beat is
``bs_tdata[8k+7:8k]``, bytes are taken in order k = 0 to 7, and the bits of a
byte are taken from bit 7 down to bit 0. The first beat accepted after a
start begins the slice's bitstream.

The handling of ``bs_tkeep`` and of the stream end is given below.

================================== =========================================
Case                               Outcome
================================== =========================================
beat without ``bs_tlast``          all eight bytes are taken, ``bs_tkeep``
                                   is ignored
beat with ``bs_tlast``             popcount(``bs_tkeep``) bytes are taken
                                   from byte 0 upward, whatever the
                                   positions of the set bits
beat with ``bs_tlast`` and         supplies no bytes
``bs_tkeep = 0``
decoder needs bits after the last  zeros are used and ``STATUS.underrun``
beat                               is set
slice completes before the beat    beats are accepted and discarded up to
with ``bs_tlast``                  and including the one with ``bs_tlast``
start while a discard is due       the discard ends, and the first beat
                                   accepted after the start's B response
                                   begins the new bitstream
================================== =========================================

``bs_tready`` is low in reset, while no slice is active and no discard is
due, and whenever the bit window and its input buffer are full. While a
discard is due, a beat accepted up to the ``clk`` edge at which a start
takes effect is discarded with the old stream. The host therefore sends a
new slice's first beat only after the start's B response.

5.2 Node input
--------------

A node is ``{depth[3:0], morton[35:0]}``. Morton bit 3k is x bit k, bit
3k+1 is y bit k and bit 3k+2 is z bit k. At depth d only bits 3d-1:0 can be
nonzero. The children of node (m, d) are (8m + i, d+1) for the set bits i of
its occupancy.

Nodes must arrive depth by depth from ``first_depth``, and in rising Morton
order within a depth. The nodes of ``first_depth`` are the ``SLICE_COUNT``
nodes given by the host. The nodes of every later depth are the children of
the previous depth's occupancies, in the order in which those occupancies
left. The child-node generator must send no node of a depth beyond
``last_depth``. A node whose depth is not the depth being received, or whose
Morton code does not rise, sets ``STATUS.node_error`` when the loader takes
it, which can be long after its handshake while the loader stalls. It is
still decoded, and the slice's occupancies are undefined until the next
start.

``node_ready`` is low in reset and while no slice is active. The engine
closes a cube on a change of cube key or when the count of the depth is
complete, and never needs ``occ_ready`` to do so. The child-node generator
must hold its children while ``node_ready`` is low. It must not hold
``occ_ready`` low while it waits for ``node_ready``. The engine frees its
atlas buffers and word queue only by decoding, which needs ``occ_ready``,
so the generator and the engine would then wait for each other.

5.3 Occupancy output
--------------------

An occupancy is ``{morton[35:0], occupancy[7:0]}``. Bit i of the occupancy
is the decoded bin of child i. Occupancies leave in decode order, which is
the order in which the nodes arrived.

The output queue holds max(4, ``LOOKAHEAD``) occupancies. An entry is
reserved when a node is issued for decoding, so a node is never decoded
without room for its result. ``occ_valid`` rises in the cycle after the
node's last bin. While ``occ_valid`` is high and ``occ_ready`` is low,
``occ_data`` holds. When the queue is full of results that have not left,
decoding stops until ``occ_ready`` is high. The queued results then leave
on consecutive cycles, and the next result follows no earlier than the
decode of a node issued into the first freed entry.

A slice completes when its last node has been decoded, so its last
occupancies can still be queued after busy falls. A start leaves them in
the queue. They leave ahead of the new slice's occupancies, and their
stall cycles after the start count in the new ``STALL_COUNT``.

6. AXI4-Lite Port
=================

6.1 Transactions
----------------

The port takes one transaction at a time. A write is accepted when both
``axil_awvalid`` and ``axil_wvalid`` are high, with ``axil_awready`` and
``axil_wready`` high in the same cycle. A read is accepted by
``axil_arready``. A read and a write are never accepted in the same cycle.
When both are waiting, the read is taken first, so a read that waits with a
write of the same register returns the value from before the write. A read
held for a core reset lets a waiting write to an address that is not held go
first. When a core reset holds both, the read is taken first as the
addresses reopen. The order of accesses is the order in which the port
accepts them.

The cycles of a transaction, counted in ``axi_clk`` cycles, are given below.
The cycle after an edge is the cycle that begins at that edge.

================================== =========================================
Step                               Cycle
================================== =========================================
request seen at a rising edge E    E
ready high                         the cycle after E, for one cycle
handshake                          at the end of the ready cycle
``rvalid``, or ``bvalid`` for a    the cycle after the handshake
register write
``bvalid`` for ``CONTROL``         the second cycle after the handshake
``bvalid`` for ``TABLE_CMD``       within six cycles of the handshake
next ready                         at the earliest in the second cycle
                                   after the response handshake
================================== =========================================

A valid stays high, with its data and response unchanged, until its
handshake. The master must raise ``axil_awvalid`` and ``axil_wvalid``
without waiting for a ready, as AXI requires.

6.2 Responses
-------------

The response of every access is listed below.

==================================== ======== ============================
Access                               Response Data or effect
==================================== ======== ============================
read or write of a listed register   OKAY     section 7
write to a read-only register        OKAY     no effect
read of ``CONTROL`` or ``TABLE_CMD`` OKAY     reads 0
address not listed, including any    SLVERR   reads 0, no effect,
address with bits 1:0 not 0                   answered in the cycle after
                                              the handshake and not held
                                              by a core reset
command refused (section 8)          SLVERR   no effect
core-domain access accepted in the   SLVERR   reads 0, no effect
first AXI cycle of a core reset
command pending when the core        SLVERR   see section 4.3
enters reset
==================================== ======== ============================

7. Registers
============

7.1 Register map
----------------

Registers are 32 bits wide and word aligned. Write strobes are honoured on
the AXI-domain read/write registers and ignored on the command registers.
Bits not listed read 0 and ignore writes.

The AXI-domain registers are listed first. An AXI reset sets them to the
values below.

========= ================= ==== =============================== ============
Address   Name              Type Fields                          Reset
========= ================= ==== =============================== ============
0x000     ``ID``            RO   engine identifier               0x0CD0_0100
0x004     ``SCRATCH``       RW   any value                       0
0x008     ``RESET_STATE``   RO   bit 0: core domain in reset     none
0x020     ``SLICE_CFG``     RW   [3:0] first_depth,              0
                                 [7:4] last_depth
0x024     ``SLICE_COUNT``   RW   node count of first_depth       1
0x028     ``TABLE_ADDR``    RW   [6:0] row, [9:7] lane,          0
                                 [12] table
0x02C     ``TABLE_DATA_LO`` RW   table word bits 31:0            0
0x030     ``TABLE_DATA_HI`` RW   table word bits 63:32           0
========= ================= ==== =============================== ============

``RESET_STATE`` gives the state of the core reset at the read's handshake.

The core-domain registers follow. The port holds them off while the core is
in reset (section 4.3), and a core reset clears them.

========= ================= ==== ==========================================
Address   Name              Type Fields
========= ================= ==== ==========================================
0x040     ``CONTROL``       WO   bit 0 start, bit 1 init
0x044     ``STATUS``        RO   section 7.2
0x048     ``TABLE_CMD``     WO   bit 0: 1 write, 0 read
0x050     ``NODE_COUNT``    RO   nodes decoded since the last start
0x054     ``CYCLE_COUNT``   RO   ``clk`` cycles with busy high since the
                                 last start
0x058     ``IDLE_COUNT``    RO   cycles with busy high and no bin decoded
0x05C     ``STALL_COUNT``   RO   cycles with ``occ_valid`` high and
                                 ``occ_ready`` low
========= ================= ==== ==========================================

The counters are cleared when a start takes effect and saturate at
0xFFFF_FFFF. A read gives the count at the read's handshake.

7.2 Status
----------

The fields of ``STATUS`` are given below.

====== =============== ====================================================
Bits   Field           Meaning
====== =============== ====================================================
0      busy            a slice is active, from the start to its completion
1      done            the last slice completed, set at completion and
                       cleared by a start
2      init_busy       a table initialization is under way
3      underrun        the decoder used bits beyond the slice's bitstream,
                       cleared by a start
4      node_error      a node arrived out of order, cleared by a start
11:8   current_depth   the depth of the nodes that the loader takes, which
                       can lag the node port, and after completion the
                       depth at which the slice completed
====== =============== ====================================================

7.3 Table words
---------------

``TABLE_ADDR`` selects one 64-bit row, and ``TABLE_DATA_HI`` and
``TABLE_DATA_LO`` hold the word that a ``TABLE_CMD`` writes or reads.

The two tables of each lane are laid out as below.

=============== ===== ====== ==============================================
Table           [12]  Rows   Word
=============== ===== ====== ==============================================
context map     0     128    entry e in bits 16e+15:16e, entry
                             ``{c[5:0], a[9:0]}``, for pattern
                             ``{row, e}``
probability     1     64     probability k in bits 16k+15:16k, with row
                             bit 6 ignored
=============== ===== ====== ==============================================

An initialization sets every probability to 0x8000 and the map entry of
every pattern P to ``{P[8:3], 10'd512}``.

8. Commands
===========

Each command is a write, and its B response is sent after the command has
taken effect in the core. A command answered with OKAY has been taken
exactly once.

The commands and their outcomes are listed below.

========================== ============================ ===================
Command                    Refused (SLVERR, no effect)  Effect
========================== ============================ ===================
``CONTROL.start``          busy or init_busy            new slice (section
                                                        9), which clears
                                                        done, underrun,
                                                        node_error and the
                                                        counters
``CONTROL.init``           busy or init_busy            every table entry
                                                        to its initial
                                                        value, 128 cycles
``TABLE_CMD`` write        busy or init_busy            ``TABLE_DATA`` to the
                                                        row at
                                                        ``TABLE_ADDR``
``TABLE_CMD`` read         busy or init_busy            the row to
                                                        ``TABLE_DATA``
start and init together    always                       none
``CONTROL`` with neither   never                        none (OKAY)
bit set
========================== ============================ ===================

After the B response of a start, ``STATUS`` reads busy, or done if the
slice has already completed. After the B response of an init, ``STATUS``
reads init_busy until the initialization ends. After the B response of a
table read, ``TABLE_DATA`` holds the row. A refused table read leaves
``TABLE_DATA`` unchanged.

A command is refused when the core sees busy or init_busy in the ``clk``
cycle in which the command reaches it. A start written as a slice completes
is therefore either refused, with done still 1, or starts the next slice,
after whose B response done reads 0. Software retries a refused start.

9. Slice Operation
==================

Software prepares a slice by writing ``SLICE_CFG`` and ``SLICE_COUNT``, sets
the tables with ``CONTROL.init`` or table accesses, and starts the slice with
``CONTROL.start``. The engine takes ``SLICE_CFG`` and ``SLICE_COUNT`` at the
start, so later writes of them apply to the next slice.

The slice decodes every node of depths ``first_depth`` to ``last_depth``.
With ``first_depth`` above ``last_depth``, only ``first_depth`` is decoded.
The expected node count of depth d+1 is the sum of the popcounts of the
occupancies of depth d, and it is final once every node of depth d has been
decoded. The slice completes when every node of ``last_depth`` has been
decoded, or when a depth's final expected count is zero. busy then falls
and done is set at the same ``clk`` edge, and no further node is accepted
until the next start. The tables keep their contents between slices.

10. Shared Resources and Ordering
=================================

10.1 Cases
----------

Every case in which two requests meet on one address or resource is listed
below with its outcome, or with the section that gives it.

==== ==================================== =====================================
Case Requests                             Outcome
==== ==================================== =====================================
A1   AXI read and write waiting together, the read is taken first and returns
     on one register or two               the value from before the write.
                                          They are never accepted in one
                                          cycle (section 6.1)
A2   core-domain read held for a core     a write to an address that is not
     reset, with a write waiting          held is taken first, and a held
                                          write after the read (section 6.1)
A3   access offered while another is      waits, so accesses complete one at
     unanswered                           a time in the order accepted
A4   write address and write data         accepted together only, in the
     offered in different cycles          cycle in which both are valid
A5   read of ``STATUS`` or a counter      the value at the read's handshake,
     while the core updates it            and the order of the read and an
                                          update in one cycle is free
A6   ``RESET_STATE`` read as the core     the core reset register at the
     enters or leaves reset               read's handshake
S1   table access during a slice or an    SLVERR and no effect, so only the
     initialization                       lanes write the tables during a
                                          slice
S2   start or init while busy or          SLVERR, no effect
     init_busy
S3   start and init in one write          SLVERR, no effect
S4   start written as a slice completes   refused or started (section 8)
S5   write of ``SLICE_CFG``,              OKAY. The running slice keeps its
     ``SLICE_COUNT``, ``TABLE_ADDR`` or   settings, and the next start or
     ``TABLE_DATA`` during a slice        ``TABLE_CMD`` uses the new values
S6   node or beat offered before a start  not accepted before the start,
                                          except a beat while a discard is
                                          due (S8)
S7   start while occupancies of the last  they leave first (section 5.3)
     slice are queued
S8   start while a discard is due         the discard ends (section 5.1)
S9   beats after the slice completes      discarded up to and including the
                                          beat with ``bs_tlast``
S10  node after the slice completes       not accepted until the next start
S11  node out of order                    ``node_error``, results undefined
                                          until the next start
O1   ``occ_ready`` low with the output    ``occ_data`` holds, decoding stops
     queue full                           with every entry reserved, and the
                                          max(4, ``LOOKAHEAD``) results leave
                                          on consecutive cycles once
                                          ``occ_ready`` is high (section 5.3)
L1   a lane's read and write of one table never issued, because a lane reads
     row in one cycle                     only in cycles in which it does not
                                          write
L2   forwarding between nodes in flight,  the occupancies equal those of
     over 1 to ``LOOKAHEAD`` - 1 nodes    strictly sequential decoding, in
                                          which every bin updates its
                                          probability and map entry before
                                          any later bin reads them
L3   loader write and neighbourhood       the fetch goes first, and bits of
     fetch in one atlas bank              the word being collected are read
                                          from the collect register, so no
                                          result changes
R1   AXI access during an AXI reset       section 4.3
R2   AXI access waiting as the AXI domain section 4.3
     leaves reset
R3   AXI-domain access during a core      section 4.3
     reset
R4   core-domain access in an AXI cycle   section 4.3
     that starts in core reset
R5   core-domain access accepted at the   section 4.3
     edge at which the core enters reset
R6   command unanswered when the core     section 4.3
     enters reset
R7   core-domain read after a core reset  section 4.3
R8   command accepted before an AXI reset section 4.3
R9   ``TABLE_CMD`` read under way at an   section 4.3
     AXI reset
R10  node or beat during a core reset     section 4.3
R11  node or beat after a core reset      section 4.3
R12  occupancy queued at a core reset     section 4.3
R13  slice under way at an AXI reset      continues with its settings, every
                                          stream transfer unaffected
R14  both resets together                 the effects of each (section 4.2)
P1   ``axi_phase`` misuse                 section 3.2
==== ==================================== =====================================

10.2 Testbench checks
---------------------

Each case is exercised by the testbench runs named below by their ``+test``
value, and a run fails with the message given when the outcome is not met.
N and X stand for the numbers and values that a message prints, and
"every" means all twelve bench runs. The occupancies of every slice are
compared with the reference records, so a wrong result fails any run with
"occupancy N (depth N) is morton X occupancy X, expected ...". The
assertions of the output queue (no result written into a full queue, no
issue without a reserved entry) stop any run with "Assertion failed".

==== ======================== ===================================================
Case Runs                     Failing check
==== ======================== ===================================================
A1   axil, every              "read accepted at cycle N, not before the write
                              waiting with it", "read of 004 gave X, expected
                              X", "write accepted ahead of a read that was
                              waiting with it"
A2   resets                   "offered at cycle N during the core reset and
                              accepted only at N"
A3   every                    "AXI read (write) of X accepted while another
                              transaction is unanswered"
A4   every, with stalls in    "write address and data accepted in different
     stalls and phase         cycles"
A5   stalls, phase, every     "STATUS.busy low with N of N occupancies out",
                              "STATUS.done high during the slice", and after
                              each slice "NODE_COUNT N, expected N",
                              "IDLE_COUNT", "CYCLE_COUNT N outside N to N"
A6   resets                   "read X at cycle N, the core reset set at N and
                              cleared at N"
S1   axil                     "write of 048 answered 0, expected 2", "read of
                              02c gave X, expected cafe0001", the slice's
                              occupancies (the refused write aims at a map
                              row that the slice reads), and "Assertion
                              failed" for a table access during an
                              initialization
S2   axil                     "write of 040 answered 0, expected 2", and the
                              running slice's occupancies
S3   axil                     "write of 040 answered 0, expected 2"
S4   stalls, phase            "STATUS.done high during the slice" (done is
                              cleared by the start)
S5   axil                     "small_large: STATUS.busy still high after the
                              last occupancy", the slice's occupancies and
                              counters, "read of 02c gave X, expected
                              cafe0003", "read of 020 gave X, expected 77"
S6   every                    "a node was accepted before the start", "a beat
                              was accepted before the start"
S7   tkeep                    "occupancy of the previous slice left as morton X
                              occupancy X, expected ...", "N occupancies of the
                              previous slice never left", "STALL_COUNT N, the
                              bench saw N, N of them before the start was
                              answered"
S8   tkeep                    "tkeep_1: occupancy N ...", "tkeep_1: no progress
                              for N cycles", and "the last beat was sent, so no
                              discard is due at the next start" if the case
                              is not reached
S9   tkeep, underrun          "N of N beats accepted", and the next slice's
                              occupancies
S10  axil                     "a node was accepted after the slice with X
                              completed"
S11  axil                     "STATUS.node_error clear after X"
O1   small_large, stalls      "occ_data changed while occ_ready was low",
                              "occ_valid fell before the occupancy was
                              accepted", "STALL_COUNT N, the bench saw N",
                              "N occupancies left back to back after occ_ready
                              was held low, the output queue holds 4", "no hold
                              of occ_ready filled the output queue"
L1   hazards, workload        the occupancy comparison
L2   hazards                  the occupancy comparison, with nodes starved so
                              that each node meets the one before it at any bin
L3   small_large, workload    the occupancy comparison
R1   resets                   "axil_awready high while the AXI domain is in
                              reset" (and the other AXI valids and readies),
                              "write response with no write accepted"
R2   resets                   "SCRATCH read after the reset: offered at cycle
                              N, reset's last edge N, accepted at N, expected
                              N", "read of 004 gave X, expected 0"
R3   resets                   "offered at cycle N during the core reset and
                              accepted only at N", "read of 008 gave X,
                              expected 1"
R4   resets                   "core-domain write address X accepted at AXI edge
                              N, closed from edge N", with the write data and
                              read address forms, "STATUS read accepted at
                              cycle N during the core reset", and for the
                              first cycle after the reset "STATUS read waiting
                              through a core reset (after the reset): offered
                              at cycle N, reset's last edge N, accepted at N,
                              expected N"
R5   resets                   "access accepted at the edge that set the core
                              reset answered N with data X", and "the core
                              reset handshake sweep missed one of its cases"
                              if no access meets that edge
R6   resets                   "access accepted at cycle N and answered at N,
                              under way when the core reset was set at N, gave
                              N", "read of 044 gave X, expected 0" after an
                              initialization is cut short
R7   resets                   "read of 050 gave X, expected 0", "read X after
                              the core reset, expected 0 under mask X"
R8   resets                   "write response with no write accepted"
R9   resets                   "read of 02c gave X, expected 0", "read of 030
                              gave X, expected 0"
R10  resets                   "node_ready high while the core is in reset",
                              "bs_tready high while the core is in reset"
R11  resets                   "node_ready high after a core reset, before the
                              next start", "bs_tready high after a core reset,
                              before the next start"
R12  resets                   "occ_valid high while the core is in reset",
                              "occ_valid high after a core reset, before the
                              next start"
R13  resets                   "tree: occupancy N ...", "the read pending over
                              the AXI reset ended in state N"
R14  resets                   the checks of R1 to R13, in the steps of the
                              runs that assert both resets
==== ======================== ===================================================

The following parts of the cases have no check.

- A5: the exact edge at which a count or ``STATUS`` field changes relative
  to a read, except across the completion of a one-node slice at the root,
  which ``make status-edges`` reads at every AXI edge in both phases of
  ``axi_clk`` ("STATUS X at h+N (edge N), neither busy nor done", "both
  busy and done", and a count that differs from its final value once busy
  has fallen). Reads during other slices are checked only for busy, done
  and the depth range.
- S4: a start that reaches the core in the cycle in which busy falls. The
  testbench cannot place a start on that cycle, so only the clearing of done
  by an accepted start is checked.
- R8: that a command accepted before an AXI reset takes effect at most
  once. The reset runs send a table read there, whose repetition is not
  visible at the ports.
- R9: a table read whose result arrives after the AXI domain has left
  reset. At the minimum reset length the read ends before the domain leaves
  reset, so only the cleared ``TABLE_DATA`` is checked.
- P1: every ``axi_phase`` pattern other than the specified one. The
  testbench drives only well-formed ``axi_phase``, with ``axi_clk`` on even
  and on odd ``clk`` edges.

11. Latency and Throughput
==========================

The bounds below hold with inputs always valid and outputs always ready.
Latency is counted from the node's handshake on the node port, or from the
close of its cube if later, to ``occ_valid``, and its bound holds for a node
that finds no older node in flight. Where the previous depth's last result
makes the count of a depth final and so closes a cube (section 5.2), the
cube closes in the cycle after that result's ``occ_valid`` rises, and
latency is counted from that ``occ_valid``. Cycles per node are counted from
the first result that leaves 18 cycles or more after the first cube of a
depth has closed, because the nodes of that cube issued before its close
wait for the loader. They hold from there except where idle cycles remain
inside cubes
(*ocd_engine: Octree Occupancy Decoder Engine*, sections 6.4 and 10.1).

=========================================== ============
Figure                                      Bound
=========================================== ============
latency                                     18 cycles
cycles per node, sustained, LOOKAHEAD >= 3  8
cycles per node, LOOKAHEAD = 2              9
=========================================== ============

At ``LOOKAHEAD`` = 2 the workload measures 9.000000 cycles per node
(specification, section 10.2). The block is built at 3.

The first depths of a slice that starts at the root hold fewer nodes than
the pipeline. Each such depth waits for its parents' occupancies to leave
and return, so those depths take longer than eight cycles per node.
