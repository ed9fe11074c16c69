=========================
Bunbury-XFB specification
=========================

Bunbury-XFB is the transform-feedback primitive re-splitter of the desktop GPU.
It takes tessellated triangle strips from the domain-shader stage, cuts them into
whole triangles and writes every triangle to up to four transform-feedback streams
in memory through one AXI4 write master. A triangle is written to every enabled
stream or to none. The block is the single flat level ``xfb`` in ASAP7. Release 2.0
runs it at 1.2 GHz (`Change after release 1.2: the 1.2 GHz speed grade`_), and releases
1.0 to 1.2 at 1.0 GHz.
It is hardened once and placed eight times on the chip, one copy per shader engine.
It contains ten SRAM macros and about 49,000 placed standard cells (see `Sizing`_).

Everything that is seen at the ports and registers, with the rules needed to verify
it, is specified in *Bunbury-XFB interface*. The design behind it is described here.

Data flow
=========

Vertex ring
-----------

A vertex arrives on the vertex link as one 256-bit beat per enabled stream, in
ascending stream order, and ``vin_vertex_end`` marks its last beat. The enabled
streams are the register field ``CTRL.STREAM_EN``. Every vertex takes the next slot
of a 64-slot ring. The slot index is the same in all four vertex caches (one
``fakeram7_64x256`` per stream), so the caches fill in lockstep and each beat is
written into its own stream's cache at the vertex's slot.

The ring decouples the link from triangle assembly. A slot is released once every
enabled splitter has taken its vertex, and the two trailing vertices that assembly
still needs are held in registers from then on, so the link can run up to 64
vertices ahead of assembly. The patch tracker shows one vertex at a time to the
splitters and keeps the set of enabled streams that still owe a take of it. The set is
loaded from ``STREAM_EN`` whenever a vertex is shown, so the release does not depend on
``STREAM_EN`` itself. ``STREAM_EN`` changes only while the block is idle, when no vertex
is shown. The free and queued counts of the ring, and the flags drawn from them (one
slot free, two slots free, ring empty, a vertex queued), are prepared for both outcomes
of the release, and the release only selects between them.

The input register is sliced by byte lane. Byte lane n of ``vin_data`` is registered
under its own pins, in the stripe of lanes 8g to 8g+7 (see `Floorplan`_). A skid
buffer behind the register lets ``vin_ready`` come from a flop. The flop's next value is
prepared from flops for three cases (no beat at the head, a head beat that ends a
vertex, any other head beat), and the beat at the port only selects among them. The
vertex input also checks the link protocol and drops or trims malformed vertices
(*Bunbury-XFB interface*, section Link errors).

A first beat that finds no free slot waits in the skid buffer. Its vertex may already
have closed on the port (one stream enabled, or a short vertex), so the close, the link
error and ``STATUS.VERTEX_OPEN`` are taken from the transfer at the port, and the
vertex enters the ring only when the beat leaves the buffer. The vertex input also
holds the forced restart. It is set after a core reset and when ``CTRL.ENABLE`` rises,
and cleared by the next vertex that closes on the port. A vertex that closes into the
skid buffer stores its restart beside the beat, so a rise of ``ENABLE`` while it waits
passes to the vertex after it.

Descriptor queue
----------------

The caches hold vertex data only, so strip boundaries are kept beside them as
records in the descriptor queue. The patch tracker opens a record at each vertex
whose first beat carries ``vin_restart`` or ``vin_patch_start``, and pushes it with
the vertex's slot, its kind and the patch sequence number. There are two kinds:

- restart: a new strip begins with this vertex;
- join: a new patch begins without ``vin_restart``, so the strip carries on across
  the patch boundary.

The first vertex to close after a core reset, and the first after ``CTRL.ENABLE`` is
set, always opens a restart record.

The queue is 64 records deep in two ``fakeram_32x46`` banks, even records in one bank
and odd records in the other. The next two records are prefetched into head and next
registers. A record pushed while the banks hold none bypasses them and goes straight
to the prefetch registers, or to the splitters in the same cycle when its vertex is the
next one to be handed on. When a push and a refill want the same bank in one cycle,
the refill reads and the push waits one cycle in a one-record push buffer. One buffered
record is always enough, because pushes and refills both alternate between the banks,
so in the next cycle the refill uses the other bank.

A record leaves the queue when assembly reaches its first slot. The queue therefore
never holds more records than the ring holds vertices and cannot overflow. Its bound is
lower still. While any vertex waits, one is being handed to the splitters, so at most
63 records wait. A record pushed while the banks hold none goes to the prefetch
registers, so whenever the banks hold a record, an older one is in the head register
or on its way there, and the banks hold at most 62 of their 64 words. The bank count's
top bit (64 records) is therefore never set. Assertions
in the patch tracker's RTL check this bound, check that a record leaves only at its own
slot, so records keep their order, and check that a refill never meets the buffered
push in one bank. They run in every simulation of the RTL. The testbench does not
observe the queue itself.

A pop is decided late in its cycle, so it drives few loads. The head register's patch
field always loads the patch of the front record. After a pop the
head's patch is that of the second record, which the next register holds too, so in
the cycle after a pop the patch is read from the next register. ``PATCH_SEQUENCE`` is
kept the same way, as the patch popped in the previous cycle or else the value held
before, and it reads exactly as a register loaded at the pop would. Assertions compare
the head record and ``PATCH_SEQUENCE`` with such registers, and the set of streams that
still owe a take with the takes seen since the vertex was shown.

Splitters
---------

The read side of the patch tracker walks the ring in slot order and hands each
vertex, with its position in the strip, to the four splitters. From there the
splitters run independently, one per stream.

Vertex k of a strip, counted from the strip's restart and carried across joins,
closes triangle k-2 for every k of two or more. The triangle's three beats are
written in the order that keeps the strip's winding, which alternates with the parity
of k (*Bunbury-XFB interface*, section Triangles in memory). Each triangle thus
repeats the strip's two trailing vertices. At a join the trailing pair and the parity
carry over into the new patch. At a restart the pair is dropped and k starts again at
0. After a rolled-back triangle the pair and the parity carry on as if the triangle
had been committed.

Each splitter keeps its stream's trailing pair in two 256-bit registers. It takes
v[k] from its stripe register while that register still holds v[k], that is, while no
later beat of the stream has arrived, and otherwise reads it from its vertex cache. A
cache therefore serves one write and at most one read per triangle. A cache write has
priority and a read waits a cycle, so no incoming beat is ever displaced.

The splitter writes a triangle into its PPB in three consecutive cycles, always in the
order v[k-2], v[k-1], v[k]. The winding is carried by the position that each beat
takes in the triangle: for even k the positions 0, 1 and 2 hold v[k-2], v[k-1] and
v[k], and for odd k they hold v[k-1], v[k-2] and v[k]. v[k] is loaded into the
register of v[k-2] no earlier than the cycle in which v[k-2] is written, so the two
registers take turns as the older and the newer vertex.

The splitter's decisions start from flops. The stripe register's slot is compared with
the shown vertex, the vertex in assembly and the next vertex to be shown, and each
compare is registered from the slots' next values. The shown vertex changes only in a
cycle marked by ``vertex_new``, and then to the slot that ``upcoming_slot`` held, so the
compare for either outcome is ready a cycle ahead. The conditions for the three PPB
writes of a triangle and for the fetch of v[k] are registered from the next state in
the same way, so the write strobe at the PPB port depends only on flops and on the
PPB's room for v[k-2]. Copies of the busy flag and of the read flag drive the cache
enable and the 256 data selects, so that their buffer trees stay off the take. None of
this changes a cycle of the splitter. Ten assertions compare each registered condition
with its direct form wherever it is used, and check that v[k] is never fetched before
v[k-2] is written.

Partial-primitive buffer
------------------------

Each splitter writes the three beats of a triangle into its partial-primitive buffer
(PPB), a 64-beat ring in one ``fakeram7_64x256`` with a write pointer, a commit
pointer and a drain pointer. Assembly writes have priority over drain reads at the
PPB port. A splitter starts a triangle only when its PPB has room for three beats and
the commit unit has decided on the splitter's previous triangle. The room is counted
from the drain pointer, which advances only in a cycle in which a read wins the port.
The second condition keeps a rollback from discarding beats of the next triangle, and
it makes every triangle start at the commit pointer, so each beat is written at the
commit pointer plus its position.

The drain request comes late from the write combiner and the splitter's write, so the
drain pointer's next value and both outcomes of its pending compare (another committed
beat left after this read, or without a read) are prepared from flops, and the read
only selects. After a rollback the room is counted from the commit pointer. That room
is registered a cycle ahead for both outcomes of a drain read, which is the only thing
that can change it, because decisions are at least four cycles apart. An assertion
checks the registered room at every rollback.

Commit and rollback
-------------------

The commit unit registers which enabled streams have written the triangle and
decides in the cycle after the last of them. A triangle needs 96 bytes (three 32-byte
vertices) in every enabled stream. The unit keeps a copy of ``STREAM_EN``, a cycle
behind the register. ``STREAM_EN`` changes only while the block is idle, so the
lag is never seen, and an assertion checks the copy whenever a triangle is in
progress.

The decision takes exactly one core cycle. Each stream holds a space flag in a flop,
and in the decision cycle the commit unit forms the AND of the flags across the
enabled streams, and the PPBs select their next pointers (commit pointer plus three,
or the write pointer back to the commit pointer), which are loaded in all four stripes
at the end of the same cycle. The cycle holds only the reduction and the selects. The
commit unit has no region constraint. Its paths to the pointer registers are listed in
the commit path report that ``make timing-<stage>`` writes for a layout stage.

The stream state takes the decision a cycle later. The commit is registered together
with the counter events, and at the end of the cycle after the decision ``OFFSET``
advances by one whole 96 bytes and ``TRIANGLE_COUNT`` by one. ``OFFSET`` is written by
software, so it is never kept in parts. In each stream ``remaining = SIZE - OFFSET`` is
formed in two registered steps, three 9-bit differences with their borrows and then
the joined signed value, so an ``OFFSET`` above ``SIZE`` reads as no space. Six
registered compares hold ``remaining`` against 3 to 18 beats (room for one to six
triangles). A commit reaches these compares in the fifth cycle after its decision, so
the space flag takes the compare that subtracts the commits they have not yet seen,
including one being decided in that cycle. Every decision therefore sees the commits
before it, although ``remaining`` lags them. A write of ``SIZE`` or ``OFFSET`` reaches
the space flag in the fifth cycle after it, and such writes are performed only while
the block is disabled and idle, so the lag ends long before the next decision. An
assertion (``remaining_split``) compares ``remaining`` with the difference taken whole.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - decision
     - end of the decision cycle, every enabled stream
     - end of the next cycle
   * - commit
     - commit pointer +3 beats
     - ``OFFSET`` +96 and ``TRIANGLE_COUNT`` +1 in every enabled stream
   * - rollback
     - write pointer returns to the commit pointer
     - ``OVERFLOW_COUNT`` +1 in each enabled stream whose space flag was clear

A splitter writes a triangle's three beats in three cycles, the decision comes in
the cycle after the third write, and the splitter writes the first beat of its next
triangle no earlier than the cycle after the decision. Consecutive decisions are
therefore at least four cycles apart.

Drain and write combining
-------------------------

Committed beats drain from each PPB into that stream's write-combining entries. A
commit enables its first drain read in the next cycle directly, not through the
registered commit pointer. A beat read from the PPB cannot wait, because the next
access to the macro replaces its output, so the drain reads only while the stream's
entries have room for every beat in flight. The room counts a spare entry for a beat
whose open entry may be granted before the beat arrives (*Bunbury-XFB protocol
models*, section Decisions). The room flag (``drain_ready``) is a flop. Its next value
is compared for both values of the two late terms, a burst of the stream ending in this
cycle and a drain read being issued with the spare entry needed, and those terms only
choose between the compares, the burst end last.

The address of a beat is ``BASE + OFFSET`` at the time its triangle committed, plus
32 bytes for each earlier beat of the triangle. Each combiner keeps the address of the
next arriving beat, loaded from ``BASE + OFFSET`` while the block is disabled and idle
and advanced by one beat per read. The address is split at the 4 KB page. The page
number takes the carry out of the offset within the page a cycle later from a flop, and
a second flop tells that the page number's six low bits are all ones, so the upper part
of the page number waits for both. Every load sets the carry and the flag from the
loaded value. An assertion (``beat_address_split``) compares the address with an
unsplit copy in every simulation of the RTL.

An entry holds up to four beats of one 128-byte aligned line, so a burst never crosses
a 4 KB boundary. ``BASE``, ``SIZE`` and ``OFFSET`` are in bytes with their low five
bits reading as zero, so every address is 32-byte aligned. Each stream has
``WRITE_COMBINE_ENTRIES`` entries (see `Sizing`_). An entry is offered to the
arbiter as soon as it holds a beat and is not held back to fill its line, so an idle
channel sees a triangle's first beat without delay, while under load the beats
collect until the entry's turn comes.

The entry data is sliced by byte lane. Byte lane n of every stream's entries, the W
select for that lane (16 x ``WRITE_COMBINE_ENTRIES`` ways, 32 at the planned size)
and byte n of the W register form one ``xfb_combine_lane``. The entries and the select
are placed under the lane's pins, and the W register byte beside the control group of
pins with the other bytes of its lane group (`Port registers`_). The per-stream entry
control (``xfb_write_combiner``) holds the line addresses and beat counts.

The lanes are grouped by eight, lanes 8g to 8g+7 in group g, as their pins are. Each
group registers the W select decoded one-hot (entry and beat) for both outcomes of the
arbiter's ``load``, together with a copy of ``load`` and of its complement, and picks
between the two selects after the flops. No select flop therefore waits for the ready
inputs, and none drives lanes of another group. The lane's W register byte is an AND-OR
of its 32 slots under that select. The W register bytes of a group are clocked through
one clock gate, which opens on the arbiter's registered ``select_valid``, since every
load needs it, and ``load`` chooses at each byte. A byte therefore changes only on a
load. The bytes stand near the arbiter, so the ready inputs reach them over a short
wire and the long wire lies between the bytes and their ``axi_wdata`` pins. Each group's
gated clock is delayed in front of its gate by buffers and a gate size that the flow
sets on the routed database (`Clock structure`_).

Write arbiter
-------------

The write arbiter serves the streams round robin among those with an offered entry
and a free place among their eight outstanding bursts. It issues AW and the burst's
first W beat together. It grants the next burst in the cycle in which the previous
burst's last beat is loaded into the W register, so at the port the next AW and first
W beat follow the ``WLAST`` handshake in the next cycle and bursts run back to back.
``AWID`` is the stream index. BRESP errors are counted per stream and the data is not
written again.

A beat is loaded into the W register (``load``) when a beat is selected, the W channel
holds no beat or ``axi_wready`` is high, and, for the first beat of a burst, the AW
channel holds no address or ``axi_awready`` is high. The ready inputs are not
registered. Every flop that ``load`` reaches (the select, the grant and round-robin
state, ``AWVALID``, ``AWID``, ``WVALID``, ``WLAST`` and the AW length and address)
takes its next value for both outcomes of ``load`` from registered state, with the
reset folded in, and ``load`` chooses last. ``load`` is built as kept copies, one for
each group of flops (the select, the grant, the channel outputs, five parts of the AW
address) and one for each lane group, each from gates of its own, and the burst ends
sent to the combiners take copies of their own. A ready input thus passes its port
buffer, two gates and one choice on the way to any flop. Grant timing, the round-robin
step and the loop from the grant through the B handshake to a free place keep their
registers and cycles.

A stream's count of outstanding bursts rises with the registered grant and falls with
the registered B handshake. A burst therefore holds its place from the cycle after
its grant, one cycle or more before its AW reaches the port, through the cycle after
its B handshake, and the place can be granted again in the cycle after that. The
interface gives what this means at the port.

With fewer streams enabled the PPB port limits the rate. One stream gives one
triangle in six cycles (three writes and three reads at the port), where its three W
beats alone would allow three. The W channel is then idle half of the time, so an
entry is granted as soon as it holds a beat and most bursts carry one or two beats.
Eight outstanding bursts then cover far less time than at full rate. The testbench
measures 6.000 cycles per triangle with one stream, and one stream keeps that rate
while every write response comes within 20 core cycles of its AW handshake
(*Bunbury-XFB interface*, section Throughput and latency).

Enable and idle
---------------

``CTRL.ENABLE`` gates only the vertex link. Vertices already in the ring are still
assembled, committed and drained after it is cleared, so software clears
``ENABLE``, waits for ``STATUS.IDLE`` and then reprograms the streams. ``STATUS.IDLE``
is set, one cycle after the state that it reports, when no vertex is partly received,
the ring is empty, no splitter holds a triangle, every PPB is drained with no read in
flight, every write-combining entry is empty and no burst or write response is
outstanding. The read in flight counts because its beat is in neither the PPB nor an
entry. The register rules that build on this are in *Bunbury-XFB interface*, section
Registers.

A splitter counts as busy from the vertex that closes a triangle until the decision on
it, and after a commit the PPB holds the beats until they drain, so ``STATUS.IDLE``
reads 0 from before a decision until the triangle's beats are written to memory. No
register write can therefore meet the update of ``OFFSET`` in the cycle after a
decision, nor the five-cycle path from ``SIZE`` and ``OFFSET`` to the space flag. The
patch tracker's set of streams that owe a take and the commit unit's copy of
``STREAM_EN`` rest on the same rule, since ``STREAM_EN`` changes only while the block is
disabled and idle.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 40

   * - unit
     - module
     - macros
     - contents
   * - vertex input
     - ``xfb_vertex_input``
     -
     - byte-lane sliced input register, skid buffer, protocol check
   * - patch tracker
     - ``xfb_patch_tracker``
     - 2 x ``fakeram_32x46``
     - slot ring, records, descriptor queue, ``PATCH_SEQUENCE``
   * - splitter (x4)
     - ``xfb_splitter``
     - ``fakeram7_64x256`` (vertex cache)
     - trailing pair, assembly and winding
   * - partial-primitive buffer (x4)
     - ``xfb_primitive_buffer``
     - ``fakeram7_64x256``
     - three pointers, rollback
   * - commit unit
     - ``xfb_commit``
     -
     - one-cycle decision, copy of ``STREAM_EN``
   * - stream state (x4)
     - ``xfb_stream_state``
     -
     - base, size, offset, remaining and its room compares, space flag, counters
   * - write path
     - ``xfb_write_path``
     -
     - the four write combiners, 32 combining lanes and the arbiter
   * - write combiner (x4)
     - ``xfb_write_combiner``
     -
     - line addresses and beat counts of the stream's entries
   * - combining lane (x32)
     - ``xfb_combine_lane``
     -
     - one byte of every entry, the W select and the W register byte
   * - write arbiter
     - ``xfb_write_arbiter``
     -
     - AXI4 AW, W and B
   * - register file
     - ``xfb_ahb_slave``, ``xfb_registers``
     -
     - AHB-Lite front end on ``fabric_clk``, registers on ``core_clk``
   * - memory BIST
     - ``xfb_mbist``, ``xfb_mbist_collar``
     -
     - March C- controller, one collar at each macro
   * - wrappers
     - ``xfb_sram_64x256``, ``xfb_sram_32x46``, ``xfb_clock_gate``,
       ``xfb_clock_mux``, ``xfb_sync``, ``xfb_reset_sync``
     -
     - every macro, clock gate, clock mux and synchronizer is instantiated
       through these

Register storage lives in the core domain. The AHB front end moves each access
across by a four-phase request and acknowledge handshake with held address, data and
write flag, and holds ``ahb_hreadyout`` low until the core side answers. It starts no
access until the acknowledge of the previous one has fallen. The register file
synchronizes the request and, in the first cycle in which it sees it, copies the held
address, data and write flag into core flops, together with the page and register
selects decoded from the held address. It performs the access in the next cycle and
raises the acknowledge at the end of that cycle, so two core cycles pass from seeing
the request to raising the acknowledge. The access cycle starts from these flops, and
each write strobe checks only the condition of its register, which gives the same
result as the whole error decode because the selects are exclusive. The held address,
data and write flag are not cleared by the fabric reset, so an access that the core is
performing when the fabric resets keeps its own address and data. The core domain's
reset state is synchronized into ``fabric_clk`` as a declared crossing.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - clock
     - period
     - used by
   * - ``core_clk``
     - 0.833 ns
     - datapath, macros, registers, memory BIST
   * - ``fabric_clk``
     - 2.0 ns
     - AHB-Lite front end, asynchronous to ``core_clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns
     - shift group g in ``shift`` and ``capture``

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Timing is closed at
SS (0.63 V, 100 C) for setup and hold, and at FF (0.77 V, 0 C) for hold.

The resets ``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins. Each is synchronized in its own domain by ``xfb_reset_sync`` and used
synchronously, because no ASAP7 scan flop has a reset pin. What each reset clears,
and its minimum length, are specified in *Bunbury-XFB interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - mode
     - name
     - case analysis
     - clocks
   * - functional
     - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0, ``scan_in`` 0
     - ``core_clk``, ``fabric_clk``
   * - scan shift
     - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, functional inputs held
     - ``scan_clk0..3`` at 0, 1.25, 2.5 and 3.75 ns
   * - scan capture
     - ``capture``
     - ``test_mode`` 1, ``scan_en`` timed
     - ``scan_clk0..3`` aligned at 0
   * - memory BIST
     - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - ``core_clk``, ``fabric_clk``

Shift groups
------------

Every flop belongs to one of four shift groups, and group g is built around stripe g.
The RTL gives each instance the clock of its group through its ``clk`` port, and
stream 1's start address the clock of group 2 through the stream state's
``address_clk`` port. The top
has one ``xfb_clock_mux`` per group (``u_clock_mux_group<g>``), which selects
``scan_clk<g>`` over ``core_clk`` when ``test_mode`` is set, and one more
(``u_clock_mux_fabric``), which selects ``scan_clk0`` over ``fabric_clk`` for the
fabric flops. Each macro takes the clock of its group.

.. list-table::
   :header-rows: 1
   :widths: 10 45 35 10

   * - group
     - stream logic and lanes
     - shared units
     - chains
   * - 0
     - stream 0 splitter, PPB, stream state and write combiner, with the combining
       lanes and input-register lanes 0 to 7
     - AHB front end (fabric mux), memory BIST controller, commit unit
     - 0 to 3
   * - 1
     - the same for stream 1, with lanes 8 to 15
     - patch tracker with its two banks
     - 4 to 7
   * - 2
     - the same for stream 2, with lanes 16 to 23
     - write arbiter; stream 1's start address (44 flops)
     - 8 to 11
   * - 3
     - the same for stream 3, with lanes 24 to 31
     - vertex input control, register file
     - 12 to 15

The shared units are assigned so that the group totals, and so the 16 chain lengths,
stay within 5% of each other. The stream logic and lanes give every group nearly the
same count, so the shared units decide the spread. The patch tracker, the largest of
them, is in group 1, which therefore takes no other. Group 3 takes the register file
besides the vertex input control, and group 0 the commit unit besides the AHB front
end and the BIST controller. At the grade group 1 held 4,205 flops against 3,991 to
4,014 in the others, and its chains were 5.5% longer than the shortest, so stream 1's
start address (``start_address`` and ``address_carry``, 44 flops) takes group 2's clock.
It is read only while the block is idle, and the placer puts it at the boundary of
stripes 1 and 2. The groups then hold 4,014, 4,161, 4,035 and 4,006 flops, and the
chains 1,001 to 1,041 (4.0%). The scan chain check (``make scan-chains``) holds the
chain lengths of each stitched netlist to 5%. A shared unit has no region constraint
and is placed by its connections, so its group's clock tree reaches it outside the
group's stripe.

Chains 4g to 4g+3 belong to group g. They are stitched by location after the first
global placement and never leave their group, so no scan path crosses a group
boundary. Scan flops are ``SDFH`` cells, which have only a QN output, so chains
invert. Clock gates are ICG cells whose ``SE`` pin is driven by ``scan_en``, so every
gate is open in shift. Scan outputs are gated by ``test_mode``. The SRAMs are not on
chains, because the memory BIST covers them.

In ``shift`` the tester holds the functional inputs, which the constraints state by
case analysis, and functional outputs are not strobed. ``SDFH`` keeps an unconditioned
setup and hold check on D, so functional paths between groups are still timed in
``shift``, with a 1.25 ns window for setup from group g to group g+1. In ``capture``
the four clocks are aligned and every port is timed at 40% of the shift period. The
integration notes give the ``scan_en`` protocol between the two modes and the skew
allowed between the four scan clock ports.

The hold-or-flip scan-input decoder of *Selective scan slice repetition for
simultaneous reduction of test power consumption and test data volume* (section 3,
Decompression architecture) is not used. Shift IR is judged at the stated toggle
rate.

Memory BIST
-----------

The memory BIST runs March C- with a solid (all zeros) and a checkerboard background
on one macro at a time, at the core clock, so the macro under test is accessed in every
cycle (`IR drop`_). The controller broadcasts a narrow command (address, operation,
background) to a collar at each macro. The collar drives its macro while
``bist_mode`` is set, compares the read data locally and keeps a sticky fail flag.
The macro numbering, the start protocol and the result outputs are specified in
*Bunbury-XFB interface*, section Memory BIST.

The collar compares in the cycle after the read. The expected word has one value on its
even bits and one on its odd bits, and both are registered a cycle ahead, so the
compare starts from flops. The mismatch is registered before it sets the sticky flag.
After the last operation the controller drains for five cycles (collar register, macro
read, compare, mismatch flag, fail flag) before it raises ``bist_done``, one cycle more
than in release 1.x. The interface gives the resulting time to ``bist_done``.

Floorplan
=========

Outline
-------

The block is hardened in two outlines of the same area, long edge north, from one set of
scripts. The main outline is a 1.6:1 rectangle fixed at RTL freeze at 54% starting
utilization of cells and macros over the core. The narrow derivative is a 1.25:1
rectangle of the same area for a chip whose shader-engine slot is 5:4, so it starts at
the same utilization. Everything but the outline is shared: the RTL, the macros, the
clocks and constraints, the pins and their order, the layer use, the bump array, the shift
groups and the targets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - main
     - narrow
   * - die (um)
     - 243.648 x 152.28
     - 215.406 x 172.26
   * - die area (um2), width over height
     - 37,103, 1.600
     - 37,106, 1.250
   * - core (um)
     - 241.488 x 150.12
     - 213.246 x 170.1
   * - sites by rows of the die
     - 4,512 by 564
     - 3,989 by 638
   * - starting utilization (flow report)
     - 54.6%
     - 54.5%

The main outline was derived once, at RTL freeze, from the synthesized cell and macro
area: the die is the 1.6:1 rectangle, the core lies 1.08 um inside it on every side, and
both are rounded to whole rows and sites. The narrow outline keeps that area and margin
at 1.25:1. ``OUTLINE`` selects a row of the outline table in
``floorplan/floorplan.tcl`` (``make final OUTLINE=narrow``), and each outline has its own
flow folder and sign-off configuration (``xfb_1200`` and ``xfb_1200_narrow``). A row holds
only what the scripts cannot derive from the die, the pins and the macros: the die, the
stripe count, and the least north pin pitch of each stripe's lanes and of the control
group (`Pins`_). The floorplan script reports the starting utilization that the netlist
gives and stops when cells and macros fill more than 60% of the core, the most that the
placement density of 0.62 leaves room for. The floorplan check holds each outline's die
and core. The positions below are in core coordinates.

Stripes and band
----------------

The core is split into four vertical stripes, one per stream and per shift group,
numbered 0 to 3 from west to east. In stripe g the stream's PPB sits above its vertex
cache, 4.32 um apart (the halos of both), and the pair stands against the south edge,
97.92 um tall in both outlines. Data runs from the north pins down to the cache, through
assembly to the PPB, and back up to the write combiners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (um)
     - main
     - narrow
   * - stripe width
     - 60.372
     - 53.312
   * - channel beside each stripe's macros
     - 27.12
     - 20.06
   * - all four channels
     - 108.49
     - 80.25
   * - band above the macros, after the 2.16 um halo
     - 50.04
     - 70.02

The channels sum to the core width less four macro widths whatever the macros' places, so
the narrow outline has 28 um less room beside the macros and a band 20 um deeper. The
band along the north edge holds the byte-lane sliced input register, the write-combining
entries and the W select under their pins. Its top rows in the middle hold the port
registers in placer regions (`Port registers`_). The two descriptor banks are fixed in
the middle of the band, below the control group of pins. The other shared units have no
region constraint and are placed by their connections, which pull the patch tracker
towards its banks and the AHB front end and register file towards their pins in the
north-west corner.

In the narrow outline the placer moves logic from the channels into the band on its own.
At the global placement of each outline (runs 44 and 47) the channels held these
cells:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cells placed
     - main (run 44)
     - narrow (run 47)
   * - between the macros of stripes 0 and 1
     - 3,441
     - 2,300
   * - between the macros of stripes 1 and 2, around the commit unit
     - 8,475
     - 5,551
   * - between the macros of stripes 2 and 3
     - 3,802
     - 2,279
   * - in the band
     - 28,141
     - 33,529

The cells that must stand by a macro (its collar, its clock gate and the hold buffers at
its inputs) stay in the channel on its pin edge, by their connections, and the rest of
the splitter and the write combiners move into the band. No placer region holds a stream's
logic by its macros, because the first placement of the narrow outline put every macro
path class at 113 ps or more of setup slack at global route (`Macros`_).

Port registers
~~~~~~~~~~~~~~

The registers at the AXI and vertex link ports, and the first gates of the ready
inputs, are placed in placer regions (groups) in the top rows of the band, so
their distance to the pins is set by the floorplan and not left to the global placer.
The control region lies under the 91 pins of the control group. It holds the write
arbiter's select, grant, round-robin, AW, W channel, B response and outstanding-count
registers, each lane group's registered W select (``entry_choice``, ``beat_choice``)
with its copies of ``load`` and its complement (``loaded``, ``held``), the ready inputs'
first gates (the copies of ``w_open``, ``aw_open``, ``load`` and ``hold``, and the
inverters of ``load``) and the vertex input's control registers. The 64 W register
flops of each lane group take a region of their own beside it, on the side of their
lanes: groups 0 and 3 next to the control region and groups 1 and 2 beyond them.

A region's width is set by the control group's pin pitch (0.384 um in the main outline,
0.288 um in the narrow one): the control region spans its 91 pins and each W register
region half of that. A region's height is as many of the top rows as its cells fill at a
density of 0.4, and at least four. The regions are inclusive, so other cells are still
placed among the members. The flow made these regions (runs 44 and 47):

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - region
     - cells
     - main: width (um), rows
     - narrow: width (um), rows
   * - control group
     - 277
     - 34.944, 22 (5.94 um)
     - 26.208, 30 (8.10 um)
   * - W register, one for each lane group
     - 64 each
     - 17.472, 13 (3.51 um)
     - 13.104, 17 (4.59 um)

The W register bytes were first placed under their own pins (*run record 24*, runs 24
and 25). The ready side then carried the whole wire to a far lane, up to 130 um from
the arbiter, and needed a later W register clock, which cost the same bytes their hold
in capture, by up to 24 ps. Beside the control group the long wires lie on the pin
side, whose budget is larger.

The ready fan-out to the W register is built by rule after global placement. Each lane
group's copy of ``load``, and each inverter of it, drives one ``BUFx4`` per byte lane,
placed among that lane's loads, and one ``BUFx12f`` trunk buffer in the middle of the
lane buffers, so the near and the far lanes of a group are reached alike. These nets
are kept from the general repair. Each ready input (``axi_awready``, ``axi_wready`` and
``vin_valid``) drives its first gates through an input buffer of set size
(``BUFx6f``).

Macros
------

Every fakeram pin is on one side edge, on M4. The macros are therefore placed N or FN,
never rotated by 90 degrees, with each pin edge facing its stripe's logic channel. The
macros of stripes 0 and 1 stand at the west side of their stripe in FN, with their
pins facing east, and those of stripes 2 and 3 at the east side in N, with their pins
facing west. The channels of stripes 1 and 2 thus meet in the middle, below the
commit unit. The macros of stripes 0 and 3 have their backs on the core boundary, and
those of stripes 1 and 2 have theirs on the channels of stripes 0 and 3.

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 18 12 12

   * - macro
     - stripe
     - main: x (um)
     - narrow: x (um)
     - orientation
     - pin edge faces
   * - vertex cache 0, PPB 0
     - 0
     - 0 to 33.25
     - 0 to 33.25
     - FN
     - east
   * - vertex cache 1, PPB 1
     - 1
     - 60.372 to 93.622
     - 53.352 to 86.602
     - FN
     - east
   * - vertex cache 2, PPB 2
     - 2
     - 147.852 to 181.102
     - 126.684 to 159.934
     - N
     - west
   * - vertex cache 3, PPB 3
     - 3
     - 208.224 to 241.474
     - 179.982 to 213.232
     - N
     - west
   * - descriptor bank, west
     - band centre
     - 112.482, y = 117.48
     - 98.388, y = 137.448
     - N
     - west
   * - descriptor bank, east
     - band centre
     - 122.904, y = 117.48
     - 108.81, y = 137.448
     - FN
     - east

A macro stands at its stripe's west or east edge, snapped onto the site grid inside the
stripe. The vertex caches stand from y = 0.024 to 46.824 and the PPBs above them from
51.048 to 97.848 in both outlines. The two descriptor banks stand back to back, 4.32 um
apart across the centre line, with their tops about 21.6 um below the north edge of the
core, each with its pin edge facing the patch tracker logic on its side.
In the narrow outline the second M8 pair's VDD strap below the banks passes 0.2 um under
the start of their M7 straps, so their BIST current climbs 6.4 um of M7 to the next VDD
strap on M8 (`Change after release 2.1: the narrow derivative (release 2.2)`_).

Every macro has a halo of 2.16 um (eight rows) on each edge, where the rows are cut
and no cell is placed. The halo keeps cells clear of the M4 pin escapes and of the
macro edges. Beyond the halo on its pin edge, each large macro has a soft placement
blockage 8.64 um wide that keeps room for the wires of its 521 pins. It is soft because
the taps at the row ends stand in it. The width was checked against release 2.1's routed
escapes (``make macro-escapes-6_final`` on run 44): of the 4,168 macro pin wires on M4
at the pin edge, half end within 1.45 um of the macro, 90% within 11.5 um and 95% within
13.1 um, against the 10.8 um of halo and blockage, so the blockage stays at 8.64 um in both
outlines. Beside the macros this leaves about 7 um of rows in an outer channel of the
narrow outline (14 in the main one) and about 18.5 um in the middle one (32.6). Every
fakeram input needs about 50 ps of hold at every corner, so the hold buffers for the 265
inputs of each large macro are placed in the channel by its pin edge. Halos and
keep-outs are set in the floorplan script, and the CI floorplan check
(``scripts/check_floorplan.py``) holds the halos, the macro orientations and each macro
inside its stripe.

The macro paths are budgeted at the 833 ps period with the SRAMs' 90 ps clock lead
(`Clock structure`_). Their classes were measured with ``make macro-paths-STAGE`` (func,
SS, worst setup slack in ps) at placement and global route of runs 44 and 47, and on the
final layouts of runs 57 and 65 with the sign-off's SS parasitics (``MACRO_PATHS_SPEF``):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - path class
     - main, placed
     - main, routed globally
     - main, final
     - narrow, placed
     - narrow, routed globally
     - narrow, final
   * - input register to vertex cache write
     - 151.9
     - 117.9
     - 152.3
     - 113.6
     - 127.4
     - 100.3
   * - vertex cache read to assembly
     - 316.4
     - 186.4
     - 176.9
     - 350.3
     - 318.5
     - 351.4
   * - assembly to PPB write
     - -27.5
     - 84.7
     - 112.0
     - 168.3
     - 113.1
     - 100.2
   * - PPB read to the write combiners
     - 335.2
     - 114.5
     - 142.2
     - 348.9
     - 367.7
     - 417.3

The placement figures are taken with ideal clocks, before the tree and its 90 ps lead.
The read classes end at functional registers, not at the collars' compare flops.

Pins
----

The vertex input and the AXI write channel share the north edge, 635 pins in the
neighbouring cluster interface's order: byte lanes 0 to 15, the control group, then
byte lanes 16 to 31. The pins of lanes 8g to 8g+7 lie within stripe g, so each lane's
registers stay in its group's stripe, and the control group is centred on the
boundary between stripes 1 and 2. The AHB-Lite, scan, BIST, clock and reset pins
are on the west edge within the band, because the stripe 0 macros fill the west edge
below it. North pins are on M5 and west pins on M4. The order is specified
in *Bunbury-XFB interface*, section Pin order, and committed in
``floorplan/pin_order.csv``, which ``scripts/pin_order.py`` generates and the pin
script reads.

The pin script centres the control group on the middle of the core at its least pitch
and spreads each stripe's lanes evenly over the rest of the stripe, on the 48 nm M5
tracks. It stops on any north pin closer to its neighbour than the least pitch of its
stripe or of the control group, and the floorplan check holds the same bound. Stripes 1
and 2 carry 136 lane pins and half of the control group's 91 each, so in the narrow
outline they have 53.31 um for 181.5 pins, 6.1 tracks a pin, and their least pitch is 6
tracks there. The west pins run down from 4.32 um below the north-west corner at 8
tracks in both outlines. The first pin of a group is held to the lesser pitch of its own
group and the group west of it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - north pins
     - least pitch (tracks)
     - main: closest to the west neighbour (um)
     - narrow: closest to the west neighbour (um)
   * - lanes 0 to 7, stripe 0
     - 8
     - 0.432
     - 0.384
   * - lanes 8 to 15, stripe 1
     - 6
     - 0.288
     - 0.288
   * - control group
     - 8 main, 6 narrow
     - 0.384
     - 0.288
   * - lanes 16 to 23, stripe 2
     - 6
     - 0.288
     - 0.288
   * - lanes 24 to 31, stripe 3
     - 8
     - 0.384
     - 0.336

The pin script writes each outline's places, in the order's rows, to
``floorplan/pin_places_main.csv`` and ``floorplan/pin_places_narrow.csv`` (generated by
``make pin-places``), and the floorplan check holds the placed pins to them. In the
narrow outline the north edge spans 215.4 um for its 635 pins and the west edge
172.3 um for its 142.

Clock structure
---------------

The core clock enters at the west edge, passes its group mux there and feeds one tree
per group. The tree builder balances the four trees for functional timing, partly with
buffers in front of the muxes of groups 0 and 1, which the scan clocks do not pass. The
scan clock ports sit beside their muxes, so since release 1.2 each scan clock is padded
in front of its mux until its group's mean arrival in capture meets the latest group's,
which moves the scan clocks alone. Release 2.1 aligns them once more on the routed
database (below). Within each group the skew in shift must stay within 80 ps, including
the fabric tree against group 0's core tree. Release 2.0 reads at most 49.1 ps at SS and
31.7 ps at FF (group 2, run 23), release 2.1 63.2 ps at SS and 36.1 ps at FF (group 2,
run 44).

The port budgets count from the mean arrival at the registers, and the chip balances
its partners to the insertion delays in the integration notes. In the flow the
constraints hold that mean as the arrival at the one register nearest to it, chosen when
they are read. Read on a database without parasitics, that register stood off the mean
once the wires were estimated or extracted, and the port paths moved by 3 to 16 ps
(*run record 79*). Each stage after the clock tree therefore reads the constraints again
once its wires are estimated or extracted, and the timing views and the hand-off
constraints are written from the constraints read on the extracted wires. Release 1.2
padded each functional clock at its root to release 1.1's insertion delays. The insertion delays of
release 2.0 are new, so the roots are no longer padded, and those of release 2.1 moved
again with the new placement of the port registers. The integration notes give the
figures of each release.

Each SRAM macro is clocked through its own clock gate (``ICGx4``), which stands beside
the macro's clock pin. The gate is enabled by the macro's chip enable after the BIST
collar, so the macro sees an edge exactly in the cycles in which it takes a read or a
write, and ``scan_en`` opens it in shift. The macro's inputs need 50 ps of hold at
every corner, so the macro is clocked ahead of its unit's flops. The lead is defined at
the macro pin: the gate's clock pin is taken from the tree net whose arrival, plus the
gate's delay (about 65 to 73 ps at SS), comes nearest to 90 ps ahead of the flops' mean
arrival. A nearer net wins where arrivals are close, so the leads reached spread below
the setting. The enable then has 833 ps less the 25 ps uncertainty, the lead and the
gate's delay, about 650 ps, before the gate's setup. The x4 gate keeps the slew at the
macro pin near 63 ps at SS, where an x1 gate was estimated at 300 to 385 ps, at or
above the library's 320 ps limit.

The 90 ps lead is kept at the grade. On the grade's first layout with release 1.2's
RTL (run 16) the macros were clocked at 250.8 to 283.9 ps against the flops' mean of
312.3 ps, 28 to 62 ps ahead, in the flow's estimate at the clock tree stage, and no
macro enable was among the paths below +10 ps after repair. On run 20 the macros are
clocked at 242.5 to 290.1 ps against 317.6 ps, 27.5 to 75.1 ps ahead, with gate delays
of 64.4 to 70.9 ps.

The W register bytes of each lane group are clocked through the group's own gate
(`Drain and write combining`_). They are timed from ``axi_awready`` and ``axi_wready``
on one side (the ready side) and to their ``axi_wdata`` pins on the other (the pin
side), both against the mean arrival of the core clock's registers. A delay in front of
the gate moves slack from the pin side to the ready side. It also takes hold from the
bytes in ``capture``, where the ready inputs count from the arbiter's group and the
other groups carry the 20 ps allowed between the scan clock ports.

The delays are derived by the flow in two steps, and no delay is given as a constant.
At a stage after the clock tree (``3_skew``) each group's gate takes whole buffers in
front of it, one at a time, while a buffer brings the two sides nearer and keeps the
bytes' hold at 10 ps or more in every mode, on the flow's estimates. Those estimates
read the ready inputs' paths in ``capture`` up to 30 ps away from the extraction, so a
scripted ECO stage on the routed database (``5_eco``) sets the delays again on the
extracted wires. It first takes out the hold buffers that earlier repairs put on the W
port paths. Then, one step at a time, it adds, resizes or removes a buffer, or changes
the gate's size (``ICGx1`` to ``ICGx5``, LVT or RVT), while that raises the lesser of the
pin side and of the ready side that is left after hold repair, with the bytes' hold held
at the 10 ps margin. The gate's size is the finer step. The layout of release 2.1
sets these delays (run 44):

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 14 14 16

   * - group
     - tree stage, delay (limit)
     - ECO, buffers and gate
     - ready side (ps)
     - pin side (ps)
     - bytes' hold at FF (ps)
   * - 0
     - 22.0 ps (hold)
     - none, ``ICGx1_ASAP7_75t_R``
     - +5.8
     - +58.0
     - +13.5, ``capture``
   * - 1
     - 25.4 ps (hold)
     - 1, ``ICGx3_ASAP7_75t_L``
     - +8.1
     - +55.7
     - +10.1, ``capture``
   * - 2
     - 20.7 ps (hold)
     - 1, ``ICGx5_ASAP7_75t_R``
     - +28.8
     - +61.2
     - +10.6, ``capture``
   * - 3
     - 17.2 ps (hold)
     - 1, ``ICGx4_ASAP7_75t_R``
     - +28.1
     - +48.0
     - +10.7, ``capture``

The sides and the hold are the ECO's own figures on the extracted wires, before its
setup and hold repair and the new wiring. The sign-off figures of the same paths are in
*run record 24*, section Port paths before and after.

The same ECO stage aligns the four groups in ``capture`` again before it sets the W
register delays. The clock tree stage pads the scan clocks on its estimates, and after
routing the groups' mean arrivals came up to 42 ps apart, while a port counts from the
mean arrival of its own group. The ECO adds, resizes or removes one buffer at a time in
front of a group mux's scan input, while that brings the groups' mean arrivals at SS,
sampled on every sixteenth flop, nearer the latest group's. In run 44 it resizes
group 1's pad to ``BUFx5`` and takes the sum of the groups' distances below the latest
from 41.4 to 13.6 ps. The tree builder alone balances the groups in ``func``, because the
same alignment there only moved the port reference later and cost the W register's
ready side up to 17 ps.

The W register bytes are port registers that are clocked apart from the rest on purpose,
and the sign-off configuration lists them as registers clocked apart for pin timing, with
the reason above. The sign-off's port-skew check then holds the other port registers to
5% of the period from their mean arrival and leaves the 256 bytes out. In release 2.1's
layout (run 44) the latest byte, of lane group 2, arrives 35.0 ps after the sampled
flops' mean in ``func`` at SS, by the ECO stage's own figure. In run 37's layout, which
the chain move replaced, it arrived 48.7 ps after that mean, and 44.2 ps after the port
registers' mean in the sign-off of the same layout (run 34); run 35 had bounded the
delays to 37.65 ps instead, which cost 2.6 ps of setup.

After the W register delays the ECO stage sets three more things before its setup and hold
repair (*run record 36*, runs 38 to 43):

- Every input port's path within the 10 ps setup margin in ``func`` at SS loses the hold
  buffers along it, and an input buffer that became a delay cell turns back into a
  buffer, so that the hold repair pads these paths for the trees as they are now. On
  release 2.1's layout it finds none; on the stitching move's layout of run 38 it took
  out 39 cells.
- The B-response registers (``response_done`` and ``response_error``), which take
  ``axi_bvalid``, ``axi_bid`` and ``axi_bresp`` through a short decode, lose the hold
  buffers on their D paths, and each hangs its clock pin on its leaf net, on one of the
  two nets above it or on a buffer of its own from one of them, whichever gives the most
  setup once hold is padded to the margin, counting about 2.3 ps of setup at SS for each
  picosecond of hold at FF. A choice must keep the register within 37.65 ps of the mean
  clock arrival of the ``core_clk`` port registers (the W register bytes aside) in
  ``func`` at SS and FF, the sign-off's port skew bound of 41.65 ps less 4 ps for its
  extraction. Nine buffers below
  their group's mux they arrived 38 ps after the port reference at FF, and the padding
  of the decode left them setup +6.5 ps and hold -0.5 ps (run 40).
- After the hold repair, each hold buffer on a path short of the setup margin takes the
  smallest cell of ``BUFx2``, ``HB1`` to ``HB4`` that keeps the worst hold through it,
  in every mode and at both corners, at the margin, since the repair pads in whole cells.

The port registers of the port skew bound are those that the data ports reach or that
drive them, without the W register bytes and without the vertex lanes' clock gates,
which are no registers of the tree: 634 registers, the sign-off's count. A lane group's
``loaded`` or ``held`` flop whose hold in ``capture`` falls short of the margin takes
the pair of a flop size and flavour (``SDFHx1`` to ``SDFHx4``, LVT or RVT) and a cell in
front of D or none that keeps the most setup among the pairs that reach the margin: the
flop's own hold time moves by 1 to 5 ps from one size to another, where the least buffer
costs some 20 ps of setup. A register that buys its hold with its clock also launches
earlier, so the hold repair runs once more after such a move.

The ECO stage makes its choices on the wires of the route before it and then lays the
wiring anew, which moves the ready and B-channel paths by several picoseconds. A last
stage on the routed database (``5_trim``) therefore gives each endpoint under 14 ps of
setup in ``func`` or ``bist`` at SS, a round at a time, the faster flavour twin (RVT to
LVT, LVT to SLVT) of the one cell on its worst path that gains it the most, where the
worst hold that the cell takes part in stays at the 10 ps margin or, where it was below,
does not fall. A flavour twin has the same footprint and pins, so the wiring stays as it
is and the extraction of the stage is the layout's. A port register that the new wiring
left outside the port skew bound would take a twin of its own clock buffer; the 14 ps
are the sign-off's +10 ps target and 4 ps for its extraction.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - item
     - target
   * - placed standard cells
     - at most 52,500, release 1.2's 47,731 plus 10% (taps, fill and decaps left out)
   * - setup
     - at least +10 ps at SS in ``func`` and ``bist``
   * - hold
     - at least +5 ps at FF in every mode
   * - signal routing
     - M1 to M7
   * - threshold voltage
     - LVT and RVT free, SLVT at most 25% of instances; cells with setup slack are RVT
   * - scan
     - 16 chains, four per group, lengths within 5%
   * - static IR drop
     - 3% of the supply per rail at 1.25 times the heavier load (see `IR drop`_)

``make release-targets`` judges the cell count, setup and hold against the sign-off
run's figures. Each release's figures come from its sign-off run (run 23 for release
2.0, run 44 for release 2.1), the cell counts from its final DEF by the rules of
``scripts/cell_parts.py`` and ``scripts/count_vt.py``, and the chain lengths from its
chain table.

.. list-table::
   :header-rows: 1
   :widths: 25 19 19 19 18

   * - figure
     - release 2.0 (run 23)
     - release 2.1 and 2.2, main (runs 44, 57)
     - release 2.2, narrow (runs 65 and 71)
     - target
   * - placed standard cells
     - 48,844
     - 51,275
     - 49,935
     - at most 52,500
   * - SLVT cells
     - 3,142, 6.4%
     - 2,514, 4.9%
     - 2,879, 5.8%
     - at most 25%
   * - setup at SS, ``func`` and ``bist``
     - +15.1 ps
     - +10.0 ps
     - +12.0 ps
     - at least +10 ps
   * - hold at FF, ``func``, ``shift`` and ``bist``
     - +9.8 ps
     - +5.9 ps (``func`` and ``bist``), +9.6 ps (``shift``)
     - +10.0 ps
     - at least +5 ps
   * - hold at FF, ``capture``
     - +3.3 ps, missed
     - +9.6 ps
     - +6.4 ps
     - at least +5 ps
   * - scan chain lengths
     - 997 to 1,052 flops, 5.5% of the shortest, missed
     - 1,001 to 1,041 flops, 4.0%
     - 1,001 to 1,041 flops, 4.0%
     - within 5%
   * - sign-off static IR on the workload at 1.0 times, VDD / VSS
     - 1.88% / 2.08%
     - 1.85% / 2.09%
     - 1.92% / 1.97%
     - at most 2.4%
   * - static IR at 1.25 times, worst load, VDD / VSS
     - 2.85% / 2.66%, memory BIST of descriptor bank 0
     - 2.84% / 2.65%, memory BIST of descriptor bank 0
     - 2.61% / 2.66%, memory BIST of descriptor bank 0
     - at most 3%

Two targets are missed and open. Hold in ``capture`` at FF is below +5 ps at five
endpoints, all from ``axi_awready``: four W register bytes (worst +3.3 ps, lane 26) and
lane group 3's registered copy of ``load`` (+3.4 ps). The chains are longer in group 1,
which holds the whole patch tracker. The drop of every load at 1.25 times is listed in
*Bunbury-XFB integration notes*, section Power.

Release 2.1 meets every target (run 44): setup +10.0 ps at SS, hold +5.9 ps at FF in
``func`` and ``bist`` and +9.6 ps in ``shift`` and ``capture``, and chains of 1,001 to
1,041 flops (4.0%). Release 2.2's main outline is the same layout (runs 57 and 70). Its narrow
outline meets every target (runs 65 and 71), with the descriptor banks' M7 straps joined to the
M8 straps beside them (`Power grid`_).

Power grid
==========

The supplies are VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 15 20 60

   * - layer
     - direction
     - use
   * - M1, M2
     - rows
     - rails following the standard-cell rows
   * - M5
     - vertical
     - straps over the cells and the macros, joined to the macros' M4 supply pins
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - sparse straps, leaving most M7 tracks to signals
   * - M8
     - horizontal
     - wide straps, power only, a second pair in each pitch over the vertex caches and
       over the band
   * - M9
     - vertical
     - wide straps, power only, fed by the bumps

Bumps form a 50 um array over the block with VDD and VSS alternating in a
checkerboard, so the bumps of one rail repeat every 100 um in each direction. The
straps of each net on M8 and M9 repeat every 12.8 um, about a quarter of the bump
pitch and a whole number of tracks, so every bump finds a strap of its own net within
6.4 um of its centre. Strap widths are set in the power grid script against the IR
budget below.

M8 carries a second pair of straps in each 12.8 um pitch over the vertex caches and the
tier gap above them, and from one pitch below the descriptor banks to the core's top, across
the whole core. The power grid script finds these pitches from the macros' places: in the
main outline four pairs over the vertex caches (VDD from y = 9.5 to 47.9 um) and three
over the band (VDD from 111.9 to 137.5 um), in the narrow outline the same four and four
over the band (VDD from 124.7 to 163.1 um), where the banks stand 20 um higher and the
port registers and W select fill the band's top rows. In each such pitch VDD lies 6.42 um
and VSS 9.02 um above the centre of the VSS strap below, so in the main outline the band's
pair at 124.7 and 127.3 um
takes the place of ECO 1's pair over the descriptor banks (`Change after release 1.0:
the grid over the descriptor banks`_) and still lands VSS on the top end of each bank's
M7 VSS strap. At 1.2 GHz the worst drops of the workload and of BIST on the banks and
on the corner vertex caches accrue mostly in the lateral run along M8 to the M9 strap
under the nearest bump of the rail, about half of the drop at bank 0 and four fifths at
vertex cache 0, so the second pairs go where that run is long and the load is dense.
The primitive buffers' tier keeps one pair, because its BIST loads stay at or below 2.1%
with it on the tree-stage layout of run 16 (2.48% on the release layout of run 23, worst
at a clock buffer, within the 3%). M8 carries no signal wire, so the pairs take no routing track, and M7 and the
layers below keep their straps.

The block lands on the chip's array at an offset that is not known in advance. The IR
script therefore sweeps the array's offset in 5 um steps, 0 to 45 um in x and 0 to 95 um
in y, and reports the worst case. An offset of (x + 50, y + 50) puts bumps of the same
rails on the same sites, so these 200 offsets cover every placement of the array. The
figures of release 1.0 came from a 4 by 4 grid at 25 um steps, which holds only eight
distinct placements of each rail. On the release database the finer sweep reads the
functional load at 2.29% on VDD and 2.46% on VSS, against 1.48% and 1.55% on the
coarse grid (run 10). The sign-off check feeds each rail at its own worst offset of
that sweep (`Feed points of the sign-off`_). Each bump feeds every M9 strap of its net
under a 20 um square pad, at points 2 um apart along the strap. Only bumps over the
block feed it. The M5, M6 and M7 straps are five times denser over the two descriptor
banks, whose supply pins sit on a 6 by 11 um outline.

The banks' grid ends each of its M7 straps at the strap's last via over the bank. In
the main outline a VDD and a VSS M8 strap cross each bank near both of its ends. In the
narrow outline, where the banks stand 20 um higher against the same M8 pitch, VDD's
lowest M8 strap passes 0.2 um below the banks and VSS's next strap 2.4 um above them, so
the far pin rows of each net reached M8 only along 4 to 6 um of M7. There the ECO stage,
before it lays the wiring again, extends each bank strap to the nearest M8 strap of its
net past each end within the outline row's ``bank_strap_reach`` of 6.4 um, half an M8
pitch, and joins it with the strap's own M7-M8 via: VDD at 137.5 um and VSS at 152.9 um
under both banks. An extension keeps the straps' spacing from the other supply's M7; the
one core VDD M7 strap whose lower end stood within it, above bank 1, is cut back to
153.86 um with its M6-M7 via. The join comes after the placement, the tree and the
repairs, so that these stay those of the layout without it. The main outline's reach is
0, and its grid is release 2.1's. The VDD rail of the row under the banks has no via up
over 27 um in both outlines, because the banks' grid halo stops the core's M5 straps
9 nm short of it (a warning of the grid step); on the layouts kept, no BIST load has its
worst drop there (`IR drop`_).

Budgets
=======

Latency
-------

The limit from a closing vertex's last input beat to its triangle's first W beat is
12 cycles without contention. The path takes 11:

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - step
     - cycle
   * - closing beat accepted at the port
     - 0
   * - input register, vertex complete
     - 1
   * - stripe register and cache write, vertex handed to the splitters
     - 2
   * - PPB write of v[k-2]
     - 3
   * - PPB write of v[k-1]
     - 4
   * - PPB write of v[k], triangle written
     - 5
   * - commit decision, PPB pointers loaded
     - 6
   * - first drain read
     - 7
   * - read data registered at the stripe top
     - 8
   * - combining lane written, arbiter grant
     - 9
   * - W register and AW loaded
     - 10
   * - first W beat at the port with AW
     - 11

One cycle is spare. The table holds for a triangle that meets no contention. The
figure, what counts as contention and the measured value are given in *Bunbury-XFB
interface*, section Throughput and latency. The changes for the 1.2 GHz grade move no
step of the table. ``OFFSET`` and the counters take the commit in cycle 7, beside the
path, and the splitter's registered conditions are prepared in the cycles before the
ones they act in.

Rate
----

On long strips of four-beat vertices every vertex closes one triangle, and a triangle
is 12 W beats (four streams times three vertices). One triangle in 12 cycles
therefore saturates the write channel and needs back-to-back bursts with no idle W
cycle. The arbiter provides them by granting the next burst in the cycle in which the
last beat of a burst is loaded, and by issuing AW with the first W beat. Within those
12 cycles each stream's PPB port serves three writes and three reads, its vertex cache
one write and at most one read, and the link four beats.

At saturation the PPBs hold a backlog, so each burst carries a full 128-byte line. A
stream then produces one line every 16 cycles, and its eight places for outstanding
bursts must each be free again within 8 x 16 = 128 cycles. With R the number of cycles
from the AW handshake to the B handshake, a place goes round this loop:

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - step
     - cycle
   * - grant, select loaded
     - 0
   * - W register and AW loaded
     - 1
   * - AW at the port, handshake at the earliest
     - 2
   * - B handshake
     - 2 + R
   * - registered B handshake, outstanding count falls
     - 3 + R
   * - place granted again
     - 4 + R

A place is therefore held for R + 4 cycles, and the full rate needs every write
response within 124 cycles of its AW handshake. The bound rests on full-line bursts and
is counted in core cycles, so it is 103 ns at 1.2 GHz and was 124 ns at 1.0 GHz. The
interface states it with the measured rates.

IR drop
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - load
     - estimate at TT
     - judged by
   * - long-strip workload
     - 35 mW
     - sign-off, against 2.4% at 1.0 times
   * - shift (half the scan flops toggling each shift cycle, every clock gate open)
     - 22 mW
     - the project's IR script, against 3% at 1.25 times
   * - memory BIST, each macro in turn under test
     - 16 mW (measured, run 09)
     - the project's IR script, against 3% at 1.25 times

The functional load is expected to set the IR case, about 44 mW over 0.04 mm2 at 1.25
times. Static drop scales with current, so holding the workload itself to 2.4% is the
same as 3% at 1.25 times. The shift load at 1.25 times is judged by the project's IR
script against 3%. Each SRAM counts 4 pJ an access at the core clock, which is 4.8 mW
when it is accessed every cycle at 1.2 GHz (4 mW at 1.0 GHz), scaled by its access rate
in the workload, and 1 mW in shift, in place of whatever the macro's own view gives.
The access rate is the number of rising edges of the macro's gated clock per core cycle
in the workload's window of steady writing, and the script stops if it differs from the
chip enable's duty. The power of the functional load is measured by
the sign-off power check (`SRAM power in the sign-off`_), and the drop of the three
loads by ``make ir-drop``.

Memory BIST opens the gate of the macro under test in every cycle, the heaviest local
load of that macro. The BIST load is the activity of a memory BIST run on the final
netlist over the march of the macro under test, with every macro at 4.8 mW times its
gated clock edges per core cycle in that march (one for the macro under test, none for
the others). The IR script judges it at 1.25 times against 3% per rail with each of
the ten macros in turn as the macro under test, and stops if the macro under test is
clocked in fewer than 95% of its march's cycles. This target is ECO 1's own (`Change
after release 1.0: the grid over the descriptor banks`_). The locked sign-off limits
hold the workload alone.

The IR script counts a dump's power at the core clock of the constraints, whatever the
core period of the run that made it. It reads the dump's own core clock and scales the
dynamic power of every cell by the ratio of the constraints' clock to it, and leaves
leakage as it is. The workload runs at the grade's period, so its factor is 1. The
locked memory BIST bench runs at 1.0 ns, so the BIST loads are scaled up by 1/0.833.
The fabric domain and the cells at the clock ports, which already run at their own
clocks in that bench, are scaled too, a small excess on the safe side. A dump whose core
clock does not toggle in the window stops the script.

SRAM power in the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check charges each macro what its view gives for the workload,
mostly leakage and the gated clock, and adds ``macro_mw`` of the macro's type to every
instance. The SRAM rule above is applied through it with the view counted once.
``macro_mw`` of a type is the largest shortfall of an instance's rule figure against its
view over the instances of that type, and a type without a shortfall takes none, so no
macro is counted below its rule figure. The primitive buffers and the vertex caches are
both ``fakeram7_64x256`` and share one figure. At the grade the rule gives 4.8 mW for an
access every cycle, and the workload's access rates give the figures below. The views
are those of release 2.0's power table (run 23), in mW:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 18 18 18

   * - macros
     - access rate
     - rule, each
     - view, each
     - counted, each
     - counted, all (rule)
   * - primitive buffers, 4
     - 50%
     - 2.4
     - 1.663 to 1.873
     - 2.400 to 2.610
     - 9.91 (9.6)
   * - vertex caches, 4
     - 16.5%
     - 0.792
     - 0.622 to 0.640
     - 1.359 to 1.377
     - 5.47 (3.168)
   * - descriptor banks, 2
     - 0.5%
     - 0.024
     - 0.138
     - 0.138
     - 0.28 (0.048)
   * - all ten
     -
     -
     - 9.76 in all
     -
     - 15.65 (12.82)

The largest shortfall is that of primitive buffer 3, 2.4 - 1.663 mW, so
``fakeram7_64x256`` takes 0.737 mW. The banks' views alone exceed 0.024 mW, so
``fakeram_32x46`` takes no ``macro_mw``. The ten macros then count 15.65 mW against the
rule's 12.82 mW, the excess being the vertex caches' share of the buffers' figure and
the banks' leakage.

Releases 1.1 and 1.2 were signed off at 1.0 GHz with the rule's 4 mW an access every
cycle. Release 1.1's views (run 11) charged the primitive buffers 1.484 to 1.530 mW, the
vertex caches 0.553 to 0.568 mW and the banks 0.139 mW, so ``fakeram7_64x256`` took
2.0 - 1.484 = 0.516 mW and the ten counted 12.66 mW against the rule's 10.7 mW. The
workload's sign-off power on release 1.1 was 26.6 mW, the 22.46 mW of its power table
and 4.13 mW of ``macro_mw``. Up to release 1.1 the check added 2.0 mW to all eight large
macros and 0.02 mW to the banks on top of the views, which counted 24.6 mW in the macros
and 38.5 mW in all.

Feed points of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off IR check feeds each net at the points of ``power.sources`` in its
configuration, and the IR script at the feed points of each bump offset. Both are made
by ``scripts/power_sources.py`` from the layout's DEF, with the columns and rows of the
array counted from two pitches below the offset and VDD where their sum is even. Each
rail is fed at its own worst offset of the IR script's sweep on the sign-off load, which
is every instance's power from the sign-off power table with ``macro_mw`` added to each
macro, at 1.0 times and against the locked 2.4%. ``make ir-feed-sources`` runs that
sweep and writes both lines into the configuration, and ``make ir-feed-check``, one of
the project's own checks, runs it again and fails when either rail's committed points
are not those of its worst offset. The sweep also predicts the sign-off figure before
the sign-off runs. On release 1.1 VDD peaks at offset (35, 55 um) and VSS at (45, 5 um)
(run 12), and so they do on release 1.2, where the sweep predicted 1.80% and 1.93% and
the sign-off read 1.638% on VDD and 1.888% on VSS (run 15). Release 1.2's views charge
the primitive buffers 1.496 to 1.614 mW, so the largest shortfall is 0.504 mW and
release 1.1's 0.516 mW still keeps every macro at or above its rule figure.

Release 2.0's sign-off load peaks at the same two offsets, and ``make ir-feed-check``
passes on run 23, with VDD fed at (35, 55 um) through 80 points and VSS at (45, 5 um)
through 76. The sweep predicted 2.07% on VDD and 2.14% on VSS, above the
sign-off's figures in `Implementation targets`_.

Sizing
------

``WRITE_COMBINE_ENTRIES`` is the design's sizing parameter: the number of
write-combining entries per stream, range 1 to 4, planned 2. It moves the area more
than anything else: each step adds one entry to each of the four streams, about
6,500 instances. It is fixed at 2 at RTL freeze: one entry makes two-beat bursts and
keeps the W channel busy only 52% of the time, which misses the rate, and two entries
are the fewest that keep it busy every cycle.

The plan's estimate was about 48,000 placed instances. The frozen RTL with two entries
gave 51,929 placed standard cells in releases 1.0 and 1.1. Release 1.2 is a new
implementation of the same RTL that takes out buffers which serve no function
(`Change after release 1.1: area and power recovery`_), and places 47,731. Release 2.0
places 48,844 at the 1.2 GHz grade, within its target of 52,500. The parts, from
``scripts/cell_parts.py`` on the final DEF, are listed below (taps, fill and decaps left
out). The plan's parts summed to 51,881, because they left out the 48 scan output gates
and other cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - release 1.1 (run 11)
     - release 1.2 (run 15)
     - release 2.0 (run 23)
     - release 2.1 (run 44)
   * - cells of the synthesized netlist, scan flops swapped in place
     - 40,428
     - 40,573
     - 40,988
     - 40,916
   * - hold buffers, with the 16 scan input delay cells from release 1.2 on and the 256
       vertex data delay cells in release 2.0
     - 4,634
     - 2,821
     - 2,995
     - 4,327
   * - clock trees, clock port and fabric latency buffers
     - 1,500
     - 1,314
     - 1,315
     - 1,313
   * - port buffers
     - 719
     - 719
     - 719
     - 719
   * - fanout, slew and setup repair buffers
     - 4,600
     - 2,251
     - 2,771
     - 3,864
   * - scan output gates, clock pads and other cells
     - 48
     - 53
     - 56
     - 136
   * - placed standard cells
     - 51,929
     - 47,731
     - 48,844
     - 51,275

Synthesis reports 40,589 cells for release 1.2. In release 1.2, 145 more of them reach
the layout under their own names than in release 1.1, because repair remaps and removes
fewer. Release 2.0 places 1,113 cells more than release 1.2: 415 more of the synthesized
netlist, 520 more repair buffers, and 174 more hold and delay cells, although the vertex
data inputs' delay cells alone are 256. Its other cells are 34 tie cells, 16 scan output
gates, two scan clock pads and the four pads in front of the W register's clock gates.
The synthesized count of run 23 equals the sign-off's count of logic cells.

Release 2.1 places 51,275 standard cells (run 44), 2,431 more than release 2.0: 1,332
more hold buffers, most of them from the hold repair of the ECO stage on the routed
database, 1,093 more repair buffers, among them the ready fan-out to the W register
built by rule (`Port registers`_), and 80 more other cells, among them the pads in front
of the W register's gates, the capture pads and the ``loaded`` and ``held`` flops'
buffers; 72 fewer cells of the synthesized netlist reach the layout under their own
names.

RTL freeze
----------

The RTL is frozen from the commit that fixed the outline on. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - unit
     - instances (estimate)
   * - write combiners, 8 entries
     - 13,000
   * - splitters with trailing registers, PPB control
     - 10,000
   * - memory BIST and collars
     - 6,500
   * - stream state
     - 3,600
   * - register file and AHB
     - 2,500
   * - write arbiter
     - 2,000
   * - vertex input
     - 1,500
   * - patch tracker and commit
     - 1,000
   * - clock tree, repair and hold buffers
     - 10,000
   * - total
     - 50,100

The buffer row is the least certain. About 2,200 macro inputs need hold buffers, and
shift hold within the groups adds more. The instance counts of synthesis and of every
layout stage, which replace these estimates, are in the flow's stage reports, and the
final count with its parts is given in `Sizing`_.

Change after freeze: SRAM clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off runs failed static IR on VSS. The sign-off IR report of run 06
gave 2.847% (19.9 mV) against 2.4% at the descriptor bank
``u_patch_tracker.g_bank[0].u_descriptor_bank.u_macro``. The bank's timing view
charges 1.345 pJ to its clock pin on every edge, whatever the chip enable does, while
the workload accesses a bank in about 0.5% of its cycles. The current was that of an
ungated macro clock in a 6 by 11 um macro, and three changes to the grid had taken the
drop only from 8.5% to 2.85%.

That report is the reason for the one RTL change after freeze. Every BIST collar, and
so every SRAM wrapper, puts a clock gate between its unit's clock and the macro's
clock pin (`Clock structure`_). The gate's enable is the chip enable after the collar,
so functional and BIST accesses are clocked alike, and its test enable is ``scan_en``.
The macro holds ``rd_out`` between accesses, which the functional reads and the
collar's compare rely on already. ``scan_en`` reaches the wrappers through the patch
tracker, the splitters and the primitive buffers. The ports, the registers and the
cycle behaviour are unchanged.

An assertion in the collar checks that a high chip enable always gets a gated edge,
and the macro models count gated edges against accesses, so a gate enable that is
late or stuck on fails the bench. In run 07 the workload's power fell from 59.1 to
38.5 mW and the sign-off drop to 1.33% on VDD and 1.20% on VSS. The run record of run
07 compares the two layouts.

Change after release 1.0: the grid over the descriptor banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.0 database the BIST load missed 3% at both descriptor banks, 4.08%
on VDD and 5.05% on VSS at bank 0 over the 200 bump offsets (runs 09 and 10). The drop
accrued along the single M7 strap of each net over the bank, whose VSS strap met M8 at
its bottom end alone, and along M8 to the M9 strap under the nearest bump of the rail.
The cuts between the layers and the macro's M4 pins took under 2 mV of the 32 mV that
the diagnosis traced.

Release 1.0's base layers are handed off, so ECO 1 is metal-only, on the routed
release database. It adds a second pair of M8 straps in the 12.8 um pitch over the
banks, VDD 6.42 um and VSS 9.02 um above the lower edge of the VSS strap below the
banks, each 1.6 um wide and running 25 um past the banks on either side, with the
grid's own vias to every M7 and M9 strap of the same net that they cross. The new VSS
strap lies over the top end of each bank's M7 VSS strap, which is then fed from both
ends, and the new pair doubles M8 beside the banks. M8 carries no signal wire, so no
cell, pin or signal wire changes. The RTL and the layout scripts of release 1.0 are
unchanged, so their commit still rebuilds its database, and the ECO was a script on
that database. The ECO's database is release 1.1. On it BIST on bank 0 reads 2.70% on
VDD and 2.59% on VSS (run 10). Since release 1.2 the pair is drawn by the floorplan's
grid script, and the ECO's tests are part of the bench.

M8 couples to the signal and clock wires on M7 below it, so the new straps move timing
by fractions of a picosecond. The same pair in every pitch over the whole block took up
to 2.9 ps of setup slack. Over the banks alone it still takes 0.15 to 0.93 ps of setup
in nine of the twelve pairs of mode and corner and 0.24 to 0.81 ps of hold in four, and
the worst hold falls from +6.0 to +5.7 ps (run 10). A metal-only change cannot win
that back.

Change after release 1.1: area and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a new implementation of the frozen RTL from synthesis onward. The
function, every port, the outline, the pins with their layers and places, the M9
straps and the functional clocks' insertion delays stay as in release 1.1, so a copy
drops into the chip in its place. ECO 1's grid over the descriptor banks is part of the
floorplan, and ECO 1's tests are part of the bench. Run 13 classed release 1.1's buffers
and power by cause before any setting changed, and run 14 records each attempt.

The flow changes follow those classes:

- Cells off the clock network become RVT where their setup slack allows, after setup
  repair and before hold repair, in rounds from 400 ps of slack down to 100 ps, with a
  30 ps floor under which a swapped cell goes back. The slower cells at FF need fewer
  hold buffers, and hold repair uses RVT delay cells. ``XOR2`` and ``XNOR2`` stay LVT,
  because the fast RVT views lack some of their arcs.
- Timing-driven placement keeps none of its own buffers, and the repair after port
  buffering works to a fanout limit of 48 instead of 24.
- The clock trees take sink clusters of 30 flops within 50 um instead of 20 within
  40 um.
- The scan clocks are padded in front of their muxes so that the four groups capture
  together, and the functional clocks are padded at their roots to release 1.1's
  insertion delays (`Clock structure`_).
- Each scan input port gets an RVT delay cell behind its port buffer, because the
  flow's hold estimate of these paths read up to 15.6 ps better than the extracted
  sign-off, more than the 10 ps hold margin, which stays as it was.

Release 1.2's targets, checked by ``make release-targets`` against the sign-off run's
figures (release 1.1's figures in parentheses): at most 48,000 placed standard cells
(51,929); power outside the SRAMs at least 10% below release 1.1's 13.93 mW on the same
workload, that is at most 12.54 mW; setup at SS in func and bist at least +40 ps
(+58.7 ps); hold at FF in every mode at least +5 ps (+5.7 ps); and the mean insertion
delays of ``core_clk`` and ``fabric_clk`` at SS, TT and FF within 5 ps of the
integration notes' table. The static IR targets are those of `IR drop`_.

Change after release 1.2: the 1.2 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is the 1.2 GHz speed grade of the block. ``core_clk`` runs at 833 ps at SS
(0.63 V, 100 C), with 25 ps (3%) of setup uncertainty and 8 ps of hold uncertainty.
``fabric_clk`` stays at 2 ns and asynchronous, scan shifts at 200 MHz and the memory
BIST runs at the core clock. The port budgets keep their picoseconds (vertex link 400,
AXI 550 and AHB 900 ps), and crossings and asynchronous inputs are bounded by one core
period, 0.833 ns, which the constraints set in one place. The function, the ports, the
register map, the outline, the pins and the M9 straps are those of release 1.2. The
sign-off configuration is ``signoff/xfb_1200.toml`` with its locked limits in
``signoff/xfb_1200.limits.toml``, and releases 1.0 to 1.2 rebuild from their own
commits.

Release 1.2's RTL, synthesized at 833 ps and placed, gave the census of short setup
paths (func at SS, ideal clocks) that the RTL changes answer. It has 164 endpoints below
the +10 ps target, the worst at -117.9 ps from ``axi_awready`` into the write arbiter,
and 643 below +60 ps. Each change registers a late condition a cycle ahead, prepares
both outcomes of a late select from flops or shortens a carry chain, and each names its
census line in its commit. The classes, with the worst slack of each in the census, are
these.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - path class
     - census worst (ps)
     - change
   * - ``axi_awready`` into the write arbiter's state
     - -117.9
     - next values for both outcomes of ``load`` from registered state, kept copies of
       ``load`` as the last gate (`Write arbiter`_)
   * - splitter ``busy`` into the PPB drain (``drain_pending``, ``drain_pointer``)
     - -84.0
     - next drain pointer and pending compares from flops (`Partial-primitive buffer`_)
   * - the arbiter's ``select_beat`` into the combining lanes' ``wdata``
     - -82.8
     - one-hot W select registered per lane group for both outcomes of ``load``
       (`Drain and write combining`_)
   * - splitter stripe slot and tracker vertex slot into the head record,
       ``PATCH_SEQUENCE`` and the vertex cache enable
     - -80.6
     - slot compares and PPB write and fetch conditions registered a cycle ahead
       (`Splitters`_), head patch and ``PATCH_SEQUENCE`` as registered selects
       (`Descriptor queue`_)
   * - ``burst_ending`` into the combiners' ``drain_ready``
     - -51.4
     - room compared for both outcomes of the burst end (`Drain and write combining`_)
   * - ring counts and flags (``ring_empty``, ``queued_any``, ``free_two``,
       ``free_one``)
     - -41.4
     - counts prepared for both outcomes of the release, owed streams in place of
       ``STREAM_EN`` (`Vertex ring`_)
   * - PPB collar ``bist_fail``
     - -28.7
     - expected values and mismatch registered (`Memory BIST`_)
   * - register write decode into ``OFFSET``, ``BASE``, ``SIZE`` and
       ``LINK_ERROR_COUNT``
     - -25.7
     - selects decoded at capture, each strobe checks its own register (`Units`_)
   * - commit into ``OFFSET``
     - -16.0
     - commit registered, ``OFFSET`` +96 whole a cycle after the decision
       (`Commit and rollback`_)
   * - ``remaining``
     - +1.1
     - two registered steps, six room compares, space flag counting unseen commits
   * - ``vin_ready``
     - +7.9
     - chosen among three values prepared from flops (`Vertex ring`_)
   * - ``STREAM_EN`` into the commit pointer and ``ppb_space``
     - +9.6
     - copy of ``STREAM_EN`` in the commit unit, registered room after a rollback
   * - stream counters
     - +14.1
     - parallel-prefix increment of the whole counter
   * - the combiners' ``beat_address``
     - +29.1
     - split at the 4 KB page with a registered carry and all-ones flag

No cycle figure changed. The workload reads 12.000 cycles per triangle, the write
latency 11 cycles against the limit of 12, one stream 6.000 cycles per triangle, and the
commit decision takes one cycle, at core periods of 0.833 and 1.0 ns alike. No change
adds a cycle to the loop from the grant through the B handshake to a free place
(`Rate`_). In the registers ``OFFSET`` takes a commit together with ``TRIANGLE_COUNT``,
a cycle later than in release 1.x, and ``bist_done`` rises one cycle later than
before. Fifteen simulation assertions check the properties that the changes rely on.
No counter that software can clear or write is kept in parts.

The arbiter, the combiners and the lanes were changed together (`Write arbiter`_, `Drain
and write combining`_). Alone, the arbiter's groups of flops then read +46 to +62 ps at
placement, the lanes +117.9 ps and ``beat_address`` +42.2 ps. Merged with the other
units, the placement census held 79 endpoints below +60 ps, the worst at -47.9 ps at
``axi_wdata`` ports whose W register bytes had been placed away from their pins, and
nothing outside the write path below +27 ps.

The W register then set the routed timing. On the first layout of the grade's RTL (run
17) the worst setup path at SS ran from ``axi_wready`` into the enable of a W register
clock gate, -64.0 ps at global routing. The gate's clock pin sat far up the tree, at
208.4 ps against the port registers' mean of 392.5 ps, so its enable had about 20 ps
after the port budget whatever the logic. The gates now open on the registered
``select_valid`` and ``load`` chooses at each byte. Routed (run 18), the worst setup
was -7.9 ps, on the W register bytes from ``axi_wready``, while their pin side kept
+26.6 to +74.6 ps. The delay in front of each group's gate (`Clock structure`_)
shares that slack between the two sides. One copy of ``load`` for each lane in place
of each group was tried and dropped (run 19), because the ready inputs then drove
about 60 gates and setup at global routing fell to -15.0 ps.

The vertex data inputs missed the hold target at FF in release 1.2 (+2.2 ps in
``func``) for the reason the scan inputs had in release 1.1, where the flow's estimate of
the port paths read better than the extracted sign-off. Each ``vin_data`` port buffer
now drives an RVT delay cell (``HB2xp67``), as each scan input port buffer drives an
``HB4xp67``. The smaller cell is used because the setup of these inputs at SS counts
from 400 ps of input delay. On the grade's trial layout (run 16) the sign-off read
+9.7 ps of hold at FF in ``func``, and the vertex data ports were no longer the worst.
The functional clocks are not padded at their roots, because the grade's insertion
delays are new (`Clock structure`_).

The grade's clock trees are built afresh. At SS the mean insertion delay of
``core_clk`` is 319.0 ps against release 1.2's 334.5 ps, and that of ``fabric_clk``
295.5 ps against 296.2 ps (run 23). The integration notes give the figures at every
corner.

The power grid changed for the grade on M8 alone (`Power grid`_), because the drop
maps of run 16's layout after the clock tree put most of the worst drops in the lateral
run along M8 (at descriptor bank 0 on VDD, 11.6 mV of 21.6 mV). With the grade's rule
for the SRAMs and the BIST activity scaled to the grade's clock (`IR drop`_), the IR
script read on that layout at 1.25 times, worst of the 200 offsets, VDD / VSS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load
     - release 1.2's grid
     - the grade's grid
   * - functional workload
     - 2.67% / 2.83%
     - 2.28% / 2.39%
   * - memory BIST of descriptor bank 0
     - 3.08% / 2.94%
     - 2.77% / 2.59%
   * - every other memory BIST load
     -
     - at most 2.31%
   * - shift
     -
     - 1.13% / 1.05%

On release 2.0's own layout (run 23) the functional workload reads 2.54% / 2.63%, and
memory BIST of descriptor bank 0 is the heaviest load on both rails (`Implementation
targets`_).

Release 2.0 places 48,844 standard cells, 1,113 more than release 1.2 (`Sizing`_). The
workload draws 32.97 mW at TT in the sign-off of run 23, 27.46 pJ a core cycle, against
release 1.2's 25.75 mW and 25.75 pJ at 1.0 GHz. Outside the SRAMs it draws 17.31 mW,
14.42 pJ a core cycle, against 12.97 mW and 12.97 pJ. Of that the clock network takes
4.85 mW, the registers 7.67 mW and the combinational logic 4.79 mW. The SRAMs count
15.65 mW, their views and ``macro_mw`` at the grade's rule. Leakage is 1.34 mW of the
total. Power is reported for the grade and is held to no target.

Change after release 2.0: port registers by design (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is a new layout at the same clocks. The function, the ports, the register
map, the outline, the pins and the power grid are release 2.0's; the RTL changes only in
the clock of stream 1's start address, which moves 44 flops from shift group 1 to group 2
(`Shift groups`_). Release 2.0 left the port registers to the global placer and delayed the
W register's clocks by constants taken from an earlier run, so a change elsewhere moved
the port paths by 20 to 30 ps, and hold in ``capture`` at FF missed its target at
+3.3 ps. Release 2.1 sets these paths by rule:

- The port registers and the ready inputs' first gates stand in placer regions in the
  band under the north pins, and each lane group's W register bytes beside the control
  group, with the ready fan-out to them built after global placement (`Port
  registers`_).
- A stage after the clock tree derives the W register delays on the flow's estimates,
  and a scripted ECO stage on the routed database sets them again on the extracted
  wires (`Clock structure`_).
- The same ECO stage first aligns the four groups in ``capture`` again. After the W
  register delays it gives each lane group's ``loaded`` or ``held`` flop a buffer in
  front of D where its hold in ``capture`` falls short of the 10 ps margin, the one
  among those that reach the margin that keeps the most setup. These flops take
  ``load`` and its complement straight from the ready inputs' first gates, whose nets
  the RTL keeps, so the general hold repair cannot pad them. The stage then repairs
  setup and hold, with a hold margin of 10 ps, and lays the wiring anew.

The ECO's hold repair adds about 900 buffers, most of them for endpoints in ``shift``
and ``func`` at FF that the extraction reads between 0 and 10 ps, and the layout places
51,275 standard cells (`Sizing`_). The sign-off's slack check reads +10.0 ps of setup at
SS and +9.6 ps of hold at FF in ``capture`` (run 44), so release 2.0's miss in
``capture`` is closed (`Implementation targets`_).

Moving 61 flops of shift group 1 to group 2's clock mux at stitching brought the chains
within 3.5%, but group 1's tree was built anew and came out about 20 ps late after
routing, and the sign-off failed setup by 26.5, 11.9 and 10.2 ps (runs 29, 30 and 38), so
the move was taken back. The RTL now gives stream 1's start address group 2's clock
(`Shift groups`_), and the chains are within 4.0%. *Run record 24* gives the runs to 35,
the W register figures of each and the port paths of release 2.0 against release 2.1's
first layout; *run record 36* gives the runs from 36 on.

Change after release 2.1: the narrow derivative (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 adds a second outline for a chip whose shader-engine slot is 5:4: the same
block at 1.25:1 and the same area (`Outline`_). The RTL, the macros, the clocks and every
constraint by mode, the port budgets, the pins and their order, the layer use, the bump
array, the shift groups and the targets are release 2.1's, and the main outline's final
DEF is run 44's byte for byte. One set of scripts builds both outlines; the outline table
holds only what cannot be derived by query. The derivative's sign-off configuration is
``signoff/xfb_1200_narrow.toml``.

What follows from the outline is derived by the scripts: the stripes and channels
(`Stripes and band`_), the macros' places (`Macros`_), the pin places at a least pitch
set for each stripe (`Pins`_), the port regions from the pin places (`Port registers`_),
and the second M8 pairs from the macros' places (`Power grid`_). The pin keep-out was
checked against release 2.1's routed escapes and kept. The channels lose 28 um of width,
and the placer moves a third of their logic into the 70 um band by its connections; at
global route every macro path class keeps more than 110 ps of setup slack. The IR sweep
of every load on the derivative's clock-tree-stage layout (run 47) read 2.59 / 2.68%
functional and 1.37 / 1.22% shift, and 3.79 / 3.06% on VDD / VSS under BIST of descriptor
bank 0 (3.67 / 2.96% at bank 1), over the 3% limit. The pair of M8 straps that the query
puts below the banks passes 0.2 um under them, and the banks' grid ends its M7 straps at
their last via over the bank, so the banks' current climbed 6.4 um of M7 to the next VDD
strap (8.2 mV) and ran 42.5 um along M8 to the M9 strap under the nearest VDD bump at the
worst offset (10.0 mV), where the banks of the main outline have a pair's VDD strap across
them. Lowering the banks by eight rows so that the strap crosses them read 3.02 / 2.67%
(run 56), but that layout's sign-off missed setup by 1.1 ps on the B-response and W
register paths, and joining the straps in the floorplan moved the whole placement and
missed setup by 21.3 ps (run 64). The ECO stage therefore joins each bank's M7 straps to
the nearest M8 strap of their net past each end before it lays the wiring again (`Power
grid`_), and the final layout reads 2.61 / 2.66% at bank 0 and 2.53 / 2.55% at bank 1
(run 65).

The derivative's port paths differ. Its B-response registers sit about 40 ps earlier
against the port registers' mean than in the main outline, so their window between setup
at SS and hold at FF is narrower, and the hold buffers at the ready ports' inputs that the
ECO stage's input trim takes out also served registers behind the ready ports' first
gates, whose nets are kept. The ECO stage therefore gained three steps, none of which acts
on the main outline:

- The W register and B-response choices must leave the clock pins they move within
  76 ps of the earliest and latest other flop of their shift group in ``shift`` at SS
  and FF (80 ps less a margin for the sign-off's extraction).
- Where the input trim took anything out, each register whose hold from a ready port is
  under the 10 ps margin after the repairs takes the cell in front of D that keeps the
  most setup among those that reach the margin without leaving setup under its own
  margin.
- A register that no such cell brings to the margin buys its hold with its clock: its
  clock pin is tried on its leaf net, on the two nets above it and on a buffer of its own
  from either, each trial padded at D to the margin, and the trial with the most setup
  within the same port skew bound is kept.

The B-response registers' choice itself stays priced, at 2.3 ps of setup a picosecond of
hold still to be padded. A choice made on slack measured after padding each trial read
well at the choice but lost up to 12 ps after the wiring was laid anew, because the
extracted wires of the net that a clock pin joins do not hold its new branch: on the
main outline it gave +6.6 ps of setup at sign-off where the priced choice gives +10.0
(run 50). The W register delays also stay priced, since a measured choice would repair
hold on 128 paths for each trial. *Run record 46* gives the runs.

Protocol model
==============

The commit protocol is the block's main ordering rule and is model-checked in
Murphi. The models are in ``models/`` and run with ``make model``, outside CI. One
model covers the messages between the splitters, the commit unit, the drain and the
AXI responses, and treats any message that a state does not expect as an error. The
other covers the commit pipeline cycle by cycle, with the registered space,
back-to-back triangles and a rollback while a drain is reading. Both check ownership,
data, order and deadlock at the smallest sizes at which commits and drains collide.
Their sizes, what they leave out, the rules that their writer had to fix, their
findings and the bench cases made from them are in *Bunbury-XFB protocol models*.
