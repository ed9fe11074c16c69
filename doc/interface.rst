=====================
Bunbury-XFB interface
=====================

The block receives vertex beats from the domain-shader stage on a valid/ready link,
writes triangles to memory through an AXI4 write master and is configured through an
AHB-Lite slave. The link and the master run on ``core_clk``, the slave on
``fabric_clk``, which is asynchronous to it. Scan and memory BIST have ports of their
own. This document specifies everything that is seen at these ports and in the
registers. The design behind it is described in *Bunbury-XFB specification*.

Ports
=====

The budget is the delay outside the block, counted from the mean clock arrival at the
port registers. It is the maximum, and the minimum is 0 in every case. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 16 14 30

   * - port
     - dir
     - width
     - clock
     - budget
     - notes
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - 0.833 ns (1.0 ns up to release 1.2)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - 
     - active low; section `Resets`_
   * - ``fabric_clk``
     - in
     - 1
     - 
     - 
     - 2.0 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - 
     - active low
   * - ``vin_valid``
     - in
     - 1
     - ``core_clk``
     - 0.40 ns
     - 
   * - ``vin_ready``
     - out
     - 1
     - ``core_clk``
     - 0.40 ns
     - 
   * - ``vin_data``
     - in
     - 256
     - ``core_clk``
     - 0.40 ns
     - one beat, for one stream
   * - ``vin_patch_start``
     - in
     - 1
     - ``core_clk``
     - 0.40 ns
     - read on a vertex's first beat
   * - ``vin_restart``
     - in
     - 1
     - ``core_clk``
     - 0.40 ns
     - read on a vertex's first beat
   * - ``vin_vertex_end``
     - in
     - 1
     - ``core_clk``
     - 0.40 ns
     - last beat of a vertex
   * - ``axi_awid``
     - out
     - 2
     - ``core_clk``
     - 0.55 ns
     - stream index
   * - ``axi_awaddr``
     - out
     - 48
     - ``core_clk``
     - 0.55 ns
     - byte address, 32-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - ``core_clk``
     - 0.55 ns
     - 0 to 3
   * - ``axi_awsize``
     - out
     - 3
     - ``core_clk``
     - 0.55 ns
     - constant 3'b101 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - ``core_clk``
     - 0.55 ns
     - constant 2'b01 (INCR)
   * - ``axi_awlock``
     - out
     - 1
     - ``core_clk``
     - 0.55 ns
     - constant 0
   * - ``axi_awcache``
     - out
     - 4
     - ``core_clk``
     - 0.55 ns
     - ``AXI_ATTR.AWCACHE``
   * - ``axi_awprot``
     - out
     - 3
     - ``core_clk``
     - 0.55 ns
     - ``AXI_ATTR.AWPROT``
   * - ``axi_awqos``
     - out
     - 4
     - ``core_clk``
     - 0.55 ns
     - ``AXI_ATTR.AWQOS``
   * - ``axi_awvalid``
     - out
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_awready``
     - in
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_wdata``
     - out
     - 256
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_wstrb``
     - out
     - 32
     - ``core_clk``
     - 0.55 ns
     - constant all ones
   * - ``axi_wlast``
     - out
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_wvalid``
     - out
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_wready``
     - in
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_bid``
     - in
     - 2
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_bresp``
     - in
     - 2
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_bvalid``
     - in
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``axi_bready``
     - out
     - 1
     - ``core_clk``
     - 0.55 ns
     - 
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - 0.90 ns
     - byte offset
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - 0.90 ns
     - 3'b010 only
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0.90 ns
     - 
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - 
     - 
     - 5.0 ns, shift group clocks
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - 40% of 5 ns
     - 
   * - ``scan_in``
     - in
     - 16
     - chain's group clock
     - 40% of 5 ns
     - 
   * - ``scan_out``
     - out
     - 16
     - chain's group clock
     - 40% of 5 ns
     - 0 while ``test_mode`` is 0
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - 
   * - ``bist_mode``
     - in
     - 1
     - static
     - 
     - 
   * - ``bist_start``
     - in
     - 1
     - asynchronous
     - one core period, max delay
     - synchronized inside
   * - ``bist_done``
     - out
     - 1
     - asynchronous
     - one core period, max delay
     - registered on ``core_clk``
   * - ``bist_fail``
     - out
     - 1
     - asynchronous
     - one core period, max delay
     - registered on ``core_clk``
   * - ``bist_fail_map``
     - out
     - 10
     - asynchronous
     - one core period, max delay
     - registered on ``core_clk``

The budgets are the same at 1.2 GHz as they were at 1.0 GHz. The budgets on
``core_clk`` and ``fabric_clk`` hold in ``func`` and ``bist``. In ``shift`` only the
scan ports are timed, the functional inputs are held constant by the tester and the
functional outputs are not strobed. In ``capture`` every port is
timed at 40% of the 5 ns period on the aligned scan clocks.

Vertex link
===========

Transfers
---------

A beat transfers at a rising edge of ``core_clk`` at which ``vin_valid`` and
``vin_ready`` are both high. Once the partner raises ``vin_valid`` it keeps it high,
and keeps the data and sideband stable, until the beat transfers. ``vin_ready`` never
depends on ``vin_valid`` in the same cycle.

Let E be the number of bits set in ``CTRL.STREAM_EN``. A well-formed vertex is E
beats. Beat i carries the vertex data of the i-th enabled stream in ascending stream
order, and ``vin_vertex_end`` is high on the last beat and only there. The first beat
of a vertex is the first beat after a core reset, after the previous vertex closed, or
after the last discarded beat of a long vertex.

``vin_restart`` and ``vin_patch_start`` are read on the first beat of a vertex and
ignored on the others.

.. list-table::
   :header-rows: 1
   :widths: 15 20 60

   * - ``vin_restart``
     - ``vin_patch_start``
     - meaning
   * - 0
     - 0
     - the vertex continues the strip
   * - 0
     - 1
     - a new patch begins and the strip carries on across it (join)
   * - 1
     - 0 or 1
     - a new strip begins with this vertex (restart)

The first kept vertex after a core reset, and the first after ``CTRL.ENABLE`` changes
from 0 to 1 (the first vertex to close after the change, also one partly received at
it), always begins a new strip, whatever its sideband says.

The patch sequence number counts the kept vertices whose first beat has
``vin_patch_start`` high, from 0 at core reset and modulo 2^32. A vertex belongs to the
patch numbered by the count including itself. ``PATCH_SEQUENCE`` shows the patch of
the last vertex handed to the splitters, so it can lag the link while vertices wait in
the ring, and it shows the patch of the last kept vertex once ``STATUS.IDLE`` is set.

Ready
-----

``vin_ready`` is the output of a flop. It is low:

- while the core domain is in reset, and until the reset has ended as section
  `Resets`_ defines;
- while ``bist_mode`` is 1;
- while ``CTRL.ENABLE`` is 0, except to finish a vertex that is partly received;
- while the ring has no free slot for a new vertex, except to finish a vertex that is
  partly received.

It is high in every other cycle. Each condition reaches the port through the flop, so
``vin_ready`` follows it with a lag:

- A write that clears ``CTRL.ENABLE``, performed by the core in cycle t, lowers
  ``vin_ready`` from cycle t+2. A write that sets it can raise ``vin_ready`` from
  cycle t+2.
- When the ring is full, a slot released in cycle t raises ``vin_ready`` in cycle
  t+2.
- ``vin_ready`` can still be high in the cycle after the vertex that takes the last
  free slot closes.

A beat accepted in such a lag is handled like any other. A first beat accepted after
``ENABLE`` was cleared begins a vertex, which the link then finishes (section
`Disabling in the middle of a vertex`_). A first beat accepted when no slot is free
waits in the skid buffer, with ``vin_ready`` low, until a slot is released.

Link errors
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - error
     - detected
     - outcome
   * - short vertex
     - ``vin_vertex_end`` on beat i with i < E-1
     - The vertex is dropped. It takes no slot, closes no triangle, is never
       written to memory and its sideband is ignored. The next beat is the first
       beat of a new vertex.
   * - long vertex
     - beat E-1 transfers without ``vin_vertex_end``
     - The vertex closes at that beat and is kept. The beats that follow, up to and
       including the next beat with ``vin_vertex_end``, are accepted and discarded.

Each error increments ``LINK_ERROR_COUNT`` once and sets ``STATUS.LINK_ERROR``. An
error counts in the cycle after its beat transfers. The
discarded beats of a long vertex count no further error, and their sideband is
ignored. A forced restart (after reset or enable) passes to the next kept vertex when
the vertex it would apply to is dropped.

Disabling in the middle of a vertex
-----------------------------------

When ``CTRL.ENABLE`` is cleared while a vertex is partly received, the link keeps
accepting beats until the vertex closes, at its beat with ``vin_vertex_end`` or, for
a long vertex, at the last enabled stream's beat. The vertex is kept (or dropped, if
it is short), and then ``vin_ready`` stays low until ``ENABLE`` is set again. The
discard of a long vertex's remaining beats resumes then. ``STATUS.VERTEX_OPEN`` is set
from a vertex's first beat until it closes, and ``STATUS.IDLE`` is clear while it is
set.

Triangles in memory
===================

Vertex k of a strip, counted from 0 at the strip's restart and carried across joins,
closes triangle k-2 for every k of two or more. Its three beats are written in the
order that keeps the strip's winding:

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - k
     - beats in address order
   * - even
     - v[k-2], v[k-1], v[k]
   * - odd
     - v[k-1], v[k-2], v[k]

At a join the trailing pair and the parity of k carry over. At a restart both are
dropped, so the first two vertices of the new strip close no triangle. A rolled-back
triangle leaves the trailing pair and k as a committed one would. For example,
vertices v0 to v5 with a restart at v0 and a join at v3 close the triangles
(v0, v1, v2), (v2, v1, v3), (v2, v3, v4) and (v4, v3, v5). A restart at v6 would
then leave v6 and v7 closing nothing, and v8 would close (v6, v7, v8).

For each enabled stream s, ``remaining(s) = SIZE(s) - OFFSET(s)`` is evaluated exactly,
as a signed number. A triangle commits when ``remaining(s)`` is at least 96 in every
enabled stream, and otherwise rolls back.

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - decision
     - effect in each enabled stream s
   * - commit
     - The triangle's three beats of stream s are written at
       ``BASE(s) + OFFSET(s)``, ``+ 32`` and ``+ 64`` (modulo 2^48), with
       ``OFFSET(s)`` as it was before the commit. ``OFFSET(s)`` then advances by 96
       and ``TRIANGLE_COUNT(s)`` by 1.
   * - rollback
     - Nothing of the triangle is written to any stream. ``OVERFLOW_COUNT(s)``
       increments in each stream whose ``remaining(s)`` was below 96.

The beat of a vertex that belongs to stream s is the one that arrived as that stream's
beat of the vertex. Streams that are not enabled are neither written nor counted. The
memory of each enabled stream from ``BASE + OFFSET`` at enable to ``BASE + OFFSET``
when idle therefore holds its committed triangles in order, each byte written exactly
once.

AXI write master
================

Bursts
------

- Every burst is INCR with 32-byte beats (``axi_awsize`` 3'b101), 1 to 4 beats
  (``axi_awlen`` = beats - 1), all within one 128-byte aligned line, so no burst
  crosses a 4 KB boundary.
- ``axi_awaddr`` is the address of the burst's first beat. ``axi_awid`` is the stream
  index. ``axi_wstrb`` is all ones. ``axi_awlock`` is 0, and ``axi_awcache``,
  ``axi_awprot`` and ``axi_awqos`` come from ``AXI_ATTR``.
- A burst carries beats of one stream only, possibly from consecutive triangles. Every
  committed beat is written in exactly one burst.

Ordering
--------

- The bursts of one stream are issued in the order of their offsets (addresses wrap
  at 2^48) and never overlap.
  The order between streams is free.
- W beats follow the order of their AW, as AXI4 requires.
- ``axi_awvalid`` and the first ``axi_wvalid`` of a burst rise in the same cycle. The
  AW and W handshakes then complete independently, so a W beat may transfer before its
  AW. A valid stays high with stable payload until its handshake.
- The next burst's AW and first W beat are not offered before the cycle after the
  previous AW handshake, nor before the cycle after the previous burst's ``WLAST``
  handshake. With ``axi_awready`` and ``axi_wready`` high and an entry offered, the
  next burst starts in the cycle after the ``WLAST`` handshake, so the W channel has
  no idle cycle.
- Streams are served round robin: after stream s, the next grant goes to the first of
  s+1, s+2, s+3 and s (modulo 4) that has an offered entry and fewer than eight bursts
  outstanding.

Outstanding writes and responses
--------------------------------

- A stream has at most eight bursts outstanding. A burst counts from its grant, one
  cycle or more before its ``axi_awvalid`` rises, through the cycle after its B
  handshake. At the port, therefore, no stream ever has more than eight bursts
  between the rise of ``axi_awvalid`` and the B handshake, and when a stream has
  eight, its next ``axi_awvalid`` rises no earlier than the fourth cycle after the
  cycle of the B handshake that frees a place.
- ``axi_bready`` is high whenever the core domain is out of reset.
- ``axi_bid`` names the stream. A ``axi_bresp`` of 2'b10 or 2'b11 increments that
  stream's ``RESPONSE_ERROR_COUNT``, and 2'b00 or 2'b01 does nothing. The data is
  never written again.
- The rates of section `Throughput and latency`_ hold only while every write response
  comes within the bounds of section `Write response time`_.
- The partner answers every burst once, with the ``axi_bid`` of an outstanding burst.
  It is reset with ``core_rst_n``, so no response to a burst issued before a core reset
  arrives after it.

Throughput and latency
======================

The testbench measures these figures on the ports, at core periods of 0.833 ns and
1.0 ns with ``fabric_clk`` at 2 ns. The rate and the latency are held to limits, and
the rate of one stream is a goal. The figures are in core cycles and are the same at
both periods.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - figure
     - definition
     - limit
     - measured
   * - cycles per triangle
     - Long strips of four-beat vertices with all four streams enabled,
       ``axi_awready`` and ``axi_wready`` high and every response 120 cycles after its
       AW handshake. Mean number of ``core_clk`` cycles between the first W beats of
       consecutive committed triangles, over whole groups of four triangles whose first
       W beats come while ``vin_ready`` holds the link back, from 200 cycles after it
       first does.
     - 12.0
     - 12.000 (run ``workload``)
   * - write latency
     - Triangles that meet no contention. The number of ``core_clk`` cycles from the
       edge at which the closing vertex's last beat transfers to the edge at which the
       triangle's first W beat transfers, on whichever stream is written first. The
       figure is the largest over the run.
     - 12
     - 11 (run ``latency``)
   * - cycles per triangle, one stream
     - As the first figure, but from 320 cycles after the link is first held back,
       with one stream enabled, one-beat vertices and every response 16 cycles after
       its AW handshake.
     - 6.0 (goal)
     - 6.000 (run ``single_stream``)

The testbench prints them as ``FIGURE cycles_per_triangle``, ``FIGURE
write_latency_cycles`` and ``FIGURE single_stream_cycles_per_triangle``.

A triangle meets contention when any step of it waits for a resource that other work
holds. That includes a vertex-cache read of its stream meeting a beat write, which
goes first, its splitter still busy with an earlier vertex or waiting for the decision
on the previous triangle, a drain read meeting an assembly write, its entry waiting
for the arbiter or for another burst on the W channel, and ``axi_awready`` or
``axi_wready`` low. For example, one-beat vertices on consecutive cycles with one
stream enabled meet vertex-cache writes, and their triangles take 16 cycles in the
``latency`` run, which counts them outside the figure.

Write response time
-------------------

A stream has eight places for outstanding bursts, and each burst holds its place for
four cycles more than the time from its AW handshake to its B handshake
(*Bunbury-XFB specification*, section Rate). The rates above therefore hold only while
the write responses come quickly enough. The bounds are counted in core cycles from the
AW handshake, so in nanoseconds they shrink with the core period.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - rate
     - response within
     - 1.2 GHz (0.833 ns)
     - 1.0 GHz (release 1.x)
   * - 12 cycles per triangle, four streams
     - 124 cycles
     - 103 ns
     - 124 ns
   * - 6 cycles per triangle, one stream
     - 20 cycles
     - 16.7 ns
     - 20 ns

The four-stream bound rests on full 128-byte bursts, which four saturated streams
issue. With fewer streams the bursts can be shorter (at the one-stream figure, one stream
issues as many bursts of one beat as of two), so their eight places cover a much shorter
time. Later responses slow the block down and are not an error. A crossbar that still
answers in 124 ns takes 149 cycles at 1.2 GHz, the last row of the table below.

With every response held at a fixed time after its AW handshake, the rates measured at
0.833 ns are the following. ``make response`` repeats the runs at 124 and 149 cycles and
those of one stream.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - response after AW (cycles)
     - cycles per triangle, four streams
     - cycles per triangle, one stream
   * - 16 and 20
     -
     - 6.000
   * - 22
     -
     - 6.167
   * - 24
     -
     - 6.232
   * - 28
     -
     - 6.320
   * - 32
     -
     - 6.744
   * - 40
     -
     - 8.189
   * - 60
     -
     - 11.973
   * - 124
     - 12.000
     -
   * - 125
     - 12.093
     -
   * - 126
     - 12.185
     -
   * - 128
     - 12.375
     -
   * - 136
     - 13.125
     -
   * - 149
     - 14.355
     -

Registers
=========

Access
------

The slave takes a transfer at a rising edge of ``fabric_clk`` at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait
OKAY. Only word accesses exist: ``ahb_hsize`` must be 3'b010 and ``ahb_haddr[1:0]``
must be 0.

A response may start with wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low). An
OKAY response ends with one cycle of ``ahb_hreadyout`` high and ``ahb_hresp`` low, in
which ``ahb_hrdata`` holds the read data. An ERROR response ends with two cycles of
``ahb_hresp`` high, the first with ``ahb_hreadyout`` low and the second with it high.
While the core domain is out of reset and both clocks run at their periods, every
response ends within 24 ``fabric_clk`` cycles of its address phase.

The core copies the held request into its own flops in the first ``core_clk`` cycle in
which it sees the request, and performs the access in the next cycle. Reserved bits
read as 0 and ignore writes.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - offset
     - register
     - access
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 0x5846_4201
   * - 0x004
     - ``CTRL``
     - RW, rules below
     - 0x0000_0000
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0x0000_0001
   * - 0x00C
     - ``AXI_ATTR``
     - RW idle
     - 0x0000_0003
   * - 0x010
     - ``LINK_ERROR_COUNT``
     - WC
     - 0
   * - 0x014
     - ``PATCH_SEQUENCE``
     - RO
     - 0
   * - 0x100 + 0x20 s
     - ``BASE_LO(s)``
     - RW idle
     - 0
   * - 0x104 + 0x20 s
     - ``BASE_HI(s)``
     - RW idle
     - 0
   * - 0x108 + 0x20 s
     - ``SIZE(s)``
     - RW idle
     - 0
   * - 0x10C + 0x20 s
     - ``OFFSET(s)``
     - RW idle
     - 0
   * - 0x110 + 0x20 s
     - ``OVERFLOW_COUNT(s)``
     - WC
     - 0
   * - 0x114 + 0x20 s
     - ``TRIANGLE_COUNT(s)``
     - WC
     - 0
   * - 0x118 + 0x20 s
     - ``RESPONSE_ERROR_COUNT(s)``
     - WC
     - 0

The stream index s is 0 to 3. Every other offset is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - access
     - meaning
   * - RO
     - read only, and a write ends with ERROR
   * - R, W1C
     - read, and a write clears each W1C bit written with 1 and changes nothing else
   * - RW
     - read and write
   * - RW idle
     - a write is performed only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1,
       and otherwise ends with ERROR and changes nothing
   * - WC
     - a 32-bit counter that saturates at 0xFFFF_FFFF, cleared by any write

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - register
     - bits
     - field
   * - ``CTRL``
     - [0]
     - ``ENABLE``: the vertex link takes vertices
   * - ``CTRL``
     - [7:4]
     - ``STREAM_EN``: bit s enables stream s
   * - ``STATUS``
     - [0]
     - ``IDLE``: no vertex partly received, the ring empty, no triangle in assembly,
       every PPB drained with no read in flight, every write-combining entry empty
       and no burst or write response outstanding
   * - ``STATUS``
     - [1]
     - ``LINK_ERROR``: set by every link error, cleared by writing 1
   * - ``STATUS``
     - [2]
     - ``BIST_DONE``: as ``bist_done``
   * - ``STATUS``
     - [3]
     - ``BIST_FAIL``: as ``bist_fail``
   * - ``STATUS``
     - [4]
     - ``VERTEX_OPEN``: a vertex is partly received
   * - ``STATUS``
     - [25:16]
     - ``BIST_FAIL_MAP``: as ``bist_fail_map``
   * - ``AXI_ATTR``
     - [3:0]
     - ``AWCACHE``, reset 4'b0011
   * - ``AXI_ATTR``
     - [6:4]
     - ``AWPROT``, reset 0
   * - ``AXI_ATTR``
     - [11:8]
     - ``AWQOS``, reset 0
   * - ``BASE_LO(s)``
     - [31:5]
     - bits 31:5 of the stream's base address, with [4:0] reading 0
   * - ``BASE_HI(s)``
     - [15:0]
     - bits 47:32 of the base address
   * - ``SIZE(s)``
     - [31:5]
     - buffer size in bytes, with [4:0] reading 0
   * - ``OFFSET(s)``
     - [31:5]
     - write offset in bytes, advanced by 96 at each commit, with [4:0] reading 0

Writes to ``CTRL`` follow these rules, judged against the register's value before
the write:

- A write whose ``STREAM_EN`` differs from the current value ends with ERROR unless
  ``ENABLE`` is 0 and ``STATUS.IDLE`` is 1.
- A write with ``ENABLE`` 1 and ``STREAM_EN`` 0 ends with ERROR.
- A write that ends with ERROR changes nothing. Any other write is performed, so
  ``ENABLE`` can always be cleared.

Only a change of ``ENABLE`` from 0 to 1 forces the next kept vertex to begin a new
strip.

``AXI_ATTR`` takes a write only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1,
because the attributes drive the AW channel directly and must not change under a
waiting AW.

Errors
------

An access ends with ERROR, and has no effect, when any of these holds:

- ``ahb_hsize`` is not 3'b010 or ``ahb_haddr[1:0]`` is not 0;
- the offset is unmapped, for a read or a write;
- it writes ``ID`` or ``PATCH_SEQUENCE``;
- it writes an RW idle register, or changes ``CTRL.STREAM_EN``, while ``CTRL.ENABLE``
  is 1 or ``STATUS.IDLE`` is 0;
- it writes ``CTRL`` with ``ENABLE`` 1 and ``STREAM_EN`` 0;
- the core domain is in reset, as section `Resets`_ defines.

A word write to ``STATUS`` is never an error while the core domain is out of reset.

Collisions
==========

Where two requests meet on one register or resource, the outcome is as follows. Cycles
are ``core_clk`` cycles, and an access is performed in the cycle that section
`Access`_ defines. Entries marked internal are not seen at the ports except as timing.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - resource
     - requests
     - outcome
   * - ``OVERFLOW_COUNT``, ``TRIANGLE_COUNT``, ``RESPONSE_ERROR_COUNT``
     - clear performed in cycle t and an event in cycle t
     - Both are registered and applied at the end of cycle t+1, so the counter reads 1
       from cycle t+2. An event in cycle t-1 or earlier is counted before the clear,
       and one in cycle t+1 or later after it. A read performed in cycle t+1 returns
       the count without the event of cycle t and without the clear. The event is the
       commit or rollback decision for the first two counters, and the cycle after the
       B handshake for ``RESPONSE_ERROR_COUNT``.
   * - ``LINK_ERROR_COUNT``
     - clear and a link error in the same cycle
     - The counter reads 1 from the next cycle.
   * - counter at 0xFFFF_FFFF
     - increment
     - The counter stays at 0xFFFF_FFFF.
   * - ``STATUS.LINK_ERROR``
     - write-1-clear and a new link error in the same cycle
     - The bit stays set.
   * - ``OFFSET``
     - commit decided in cycle t
     - ``OFFSET`` advances by 96 at the end of cycle t+1, together with
       ``TRIANGLE_COUNT``, so a read performed in cycle t or t+1 returns the value from
       before the commit.
   * - ``BASE``, ``SIZE``, ``OFFSET``
     - register write and commit
     - Cannot meet. The write is performed only while ``CTRL.ENABLE`` is 0 and
       ``STATUS.IDLE`` is 1, and ``STATUS.IDLE`` reads 0 from before the decision until
       the triangle's beats are written to memory.
   * - any other register
     - AHB read and a core update in the same cycle
     - The read returns the value from before that cycle's update.
   * - ``AXI_ATTR``
     - register write and a waiting AW
     - Cannot meet, for the same reason as a stream register.
   * - ``CTRL.ENABLE``
     - write clearing it and a vertex partly received
     - The vertex is finished (section `Disabling in the middle of a vertex`_).
   * - write arbiter
     - two or more streams with an offered entry
     - Round robin. The order between streams is free; within a stream, address
       order.
   * - commit and drain
     - commit of a triangle and drain reads of the same stream
     - A drain reads only committed beats, and a commit enables its first drain read
       in the next cycle. A rollback only returns the write pointer to the commit
       pointer, so a rollback while a drain reads changes nothing that the drain
       reads. (internal)
   * - PPB port
     - assembly write and drain read
     - The write goes first and the read waits a cycle. (internal)
   * - vertex cache
     - beat write and splitter read
     - The write goes first and the read waits a cycle. (internal)
   * - descriptor bank
     - record push and head refill
     - The refill goes first and the push waits one cycle in the push buffer;
       records keep their order. (internal)
   * - ``bist_start``
     - rising edge during a run
     - Ignored; the run continues.

Resets
======

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - reset
     - clears
     - keeps
     - ports while in reset
   * - ``core_rst_n``
     - every register and counter, ``PATCH_SEQUENCE``, the ring, the descriptor
       queue, the trailing pairs, the PPB pointers, the write-combining entries, the
       outstanding counts and the BIST state and outputs
     - the AHB front end and the SRAM contents, which are never read before they
       are written again
     - ``vin_ready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` and the BIST
       outputs low, and AHB accesses end with ERROR. Counting ``core_clk`` edges from
       the first at which ``core_rst_n`` is sampled low, these ports are low from
       edge 4.
   * - ``fabric_rst_n``
     - the request and response state of the AHB front end
     - all configuration, counters and core state, the traffic on both links, and
       the held address, data and write flag of the front end
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low, and no transfer is accepted

A core reset alone abandons the beats and bursts in flight on both links together.
The vertex link's partner and the AXI partner are reset with ``core_rst_n`` on the
chip, so neither resumes a transfer that began before the reset.

A fabric reset alone leaves the datapath running. A write that the front end had
passed to the core when the fabric reset asserted is performed exactly once, with its
own address and data, or not at all. A read has no effect.

Both resets together act as each would alone.

Minimum lengths
---------------

Both clocks must run during either reset. ``core_rst_n`` must stay low for at least
32 ``core_clk`` cycles and ``fabric_rst_n`` for at least 16 ``fabric_clk`` cycles, in
both speed grades.

A reset must outlast its own synchronizer and one complete four-phase handshake
across the domains, so that on release neither side holds a request or an
acknowledge from before the reset. Each crossing counts the synchronizer depth of two
plus one cycle of the receiving clock for the arbitrary phase. The steps are counted
from the RTL, and the same counts hold in both grades.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step of the register handshake
     - cycles
     - 1.2 GHz
     - 1.0 GHz
   * - request rises, seen by the core
     - 3 core
     - 2.5 ns
     - 3 ns
   * - core copies the request, performs the access and raises the acknowledge
     - 2 core
     - 1.67 ns
     - 2 ns
   * - acknowledge seen by the front end
     - 3 fabric
     - 6 ns
     - 6 ns
   * - front end lowers the request
     - 1 fabric
     - 2 ns
     - 2 ns
   * - request fall seen by the core
     - 3 core
     - 2.5 ns
     - 3 ns
   * - core lowers the acknowledge
     - 1 core
     - 0.83 ns
     - 1 ns
   * - acknowledge fall seen by the front end
     - 3 fabric
     - 6 ns
     - 6 ns
   * - front end idle
     - 1 fabric
     - 2 ns
     - 2 ns
   * - round trip
     - 9 core, 8 fabric
     - 23.5 ns
     - 25 ns

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - 
     - ``core_rst_n``, 1.2 GHz
     - ``core_rst_n``, 1.0 GHz
     - ``fabric_rst_n``, 1.2 GHz
     - ``fabric_rst_n``, 1.0 GHz
   * - reset synchronizer assertion (3 cycles)
     - 2.5 ns
     - 3 ns
     - 6 ns
     - 6 ns
   * - one round trip
     - 23.5 ns
     - 25 ns
     - 23.5 ns
     - 25 ns
   * - sum
     - 26.0 ns
     - 28 ns
     - 29.5 ns
     - 31 ns
   * - minimum, rounded up to a power of two of cycles
     - 32 cycles (26.7 ns)
     - 32 cycles (32 ns)
     - 16 cycles (32 ns)
     - 16 cycles (32 ns)

At 1.2 GHz the core reset's sum of 12 core and 8 fabric cycles leaves 0.67 ns of its
32 cycles, less than one core cycle. One more core cycle anywhere in the register
handshake would therefore need a longer core reset.

End of reset
------------

Number the rising edges of a domain's clock from edge 1, the first at which the reset
pin is sampled high. An asynchronous release that misses setup to an edge adds one
cycle. The reset synchronizer releases after edge 2, so the logic behind the domain's
ports runs from edge 3, the first edge at which a port can take a transfer.

- Vertex link: ``vin_ready`` stays low until ``CTRL.ENABLE`` is set again, because
  the core reset clears it. The first kept vertex begins a new strip.
- AXI: ``axi_bready`` rises no later than the cycle after edge 3.
- AHB after a fabric reset: an address phase at edge 3 or later is taken and, with the
  core out of reset, performed normally. One at edge 1 or 2 is ignored with
  ``ahb_hreadyout`` high, so the fabric must not start one there.
- AHB after a core reset: counting ``fabric_clk`` edges from the first after
  ``core_rst_n`` rises, an address phase at edge 1 or 2 ends with ERROR and one at
  edge 6 or later is performed. At edges 3 to 5 either outcome is allowed, and an
  access that ends with ERROR is never performed.

AHB around a core reset
-----------------------

The front end sees the core reset through a synchronizer. An access whose address
phase comes at the fifth ``fabric_clk`` edge after ``core_rst_n`` falls, or later while
it is still low, ends with ERROR. An access in progress when ``core_rst_n`` falls, or
whose address phase comes before the fifth edge, ends with OKAY or with ERROR. Either way it is never performed after the reset, and the
registers hold their reset values once the reset has ended.

Memory BIST
===========

``bist_mode`` selects the BIST and is static while it is 1. It may change only while
the core domain is in reset or while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1.
While it is 1, the collars drive the macros, ``vin_ready`` is low and no burst is
issued. The registers stay accessible.

A run starts at a rising edge of ``bist_start``, after its two-flop synchronizer on
``core_clk``, while ``bist_mode`` is 1 and no run is in progress. ``bist_mode`` is
synchronized too, and must be 1 for at least 4 ``core_clk`` cycles before
``bist_start`` rises. ``bist_start`` is asynchronous and must stay high, and then low,
for at least 4 ``core_clk`` cycles each. A run stops without setting ``bist_done`` if
``bist_mode`` falls during it.
The start clears ``bist_done``, ``bist_fail`` and ``bist_fail_map``.

The run tests the macros one at a time in the order of their numbers, with March C-
on a solid (all zeros) and then a checkerboard background. ``bist_done`` rises within
16,384 ``core_clk`` cycles of the start. In the testbench it takes 11,530 ``core_clk``
edges from the edge after which ``bist_start`` rises to the first edge that samples
``bist_done`` high. ``bist_fail_map[i]``
is set when macro i failed any compare, and ``bist_fail`` is the OR of the map. The
three outputs are registered and static once ``bist_done`` is high, until the next
start or a core reset, and they are readable in ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 30

   * - number
     - macro
     - cell
   * - 0 to 3
     - vertex cache of stream 0 to 3
     - ``fakeram7_64x256``
   * - 4 to 7
     - PPB of stream 0 to 3
     - ``fakeram7_64x256``
   * - 8
     - descriptor bank, even records
     - ``fakeram_32x46``
   * - 9
     - descriptor bank, odd records
     - ``fakeram_32x46``

A run overwrites every macro. None holds live data while the block is idle, so
functional operation resumes after ``bist_mode`` returns to 0 without a reset.

Scan
====

``test_mode`` is 1 in ``shift`` and ``capture`` and selects ``scan_clk<g>`` as the clock
of group g. Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` and belongs to group c/4
(rounded down), so it is clocked by ``scan_clk<c/4>``. The 16 chain lengths are within
5% of each other. The scan flops have only a QN output, so every flop inverts. The
chain definitions delivered with the scan-inserted netlist give each chain's group,
scan clock, length and flops in order. Whether a whole chain inverts from ``scan_in``
to ``scan_out`` is not listed there and follows from the netlist. ``scan_out`` is 0
while ``test_mode`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - mode
     - clocks
     - other inputs
   * - ``shift``
     - ``scan_clk<g>`` rises at g x 1.25 ns in each 5 ns period
     - ``scan_en`` 1; functional inputs held; resets high; ``bist_mode`` 0
   * - ``capture``
     - the four scan clocks aligned
     - ``scan_en`` 0 at the capture edge; resets high; ``bist_mode`` 0

The order of ``scan_en`` changes against the staggered shift edges, and the skew
allowed between the scan clock ports, are specified in *Bunbury-XFB integration
notes*, section Test.

Pin order
=========

The north edge carries the vertex link and the AXI write channel, 635 pins, indexed
from the west end. The byte lanes are interleaved, and every bus runs from its lowest
bit in the west to its highest in the east.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - north index
     - pins
     - group
   * - 17n to 17n+16, n = 0 to 15
     - ``vin_data[8n..8n+7]``, ``axi_wdata[8n..8n+7]``, ``axi_wstrb[n]``
     - lane n
   * - 272 to 276
     - ``vin_valid``, ``vin_ready``, ``vin_patch_start``, ``vin_restart``,
       ``vin_vertex_end``
     - control
   * - 277 to 353
     - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``, ``axi_awlock``, ``axi_awcache``, ``axi_awprot``,
       ``axi_awqos``, ``axi_awvalid``, ``axi_awready``
     - control
   * - 354 to 356
     - ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - control
   * - 357 to 362
     - ``axi_bid``, ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - control
   * - 363 + 17(n-16) to 379 + 17(n-16), n = 16 to 31
     - as lane 0 to 15
     - lane n

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - north index
     - pin
     - group
   * - 0
     - ``vin_data[0]``
     - lane 0
   * - 8
     - ``axi_wdata[0]``
     - lane 0
   * - 16
     - ``axi_wstrb[0]``
     - lane 0
   * - 17
     - ``vin_data[8]``
     - lane 1
   * - 272
     - ``vin_valid``
     - control
   * - 362
     - ``axi_bready``
     - control
   * - 363
     - ``vin_data[128]``
     - lane 16
   * - 634
     - ``axi_wstrb[31]``
     - lane 31

The west edge carries 142 pins, indexed from the north end: the AHB-Lite slave
(0 to 85), BIST (86 to 99), the two resets (100, 101), the clocks and ``test_mode``
(102 to 108, each clock mux's two inputs side by side) and scan (109 to 141,
``scan_en`` and then ``scan_in[c]``, ``scan_out[c]`` for each chain). The committed
order, one row per pin bit, is ``floorplan/pin_order.csv``, generated by
``scripts/pin_order.py``.
