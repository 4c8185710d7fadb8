======================================
Murau-DNLC interface specification
======================================

Murau-DNLC caches the mapping from a directory key (parent object ID, name of
1 to 32 bytes) to a 64-bit child entry for one file-serving engine of a DPU.
This document states what is seen at the ports and registers of ``dnlc_top``
and at the boundary of its partition ``dnlc_bank``, fully enough to verify the
design from. Where requests can meet on one key, set, way, miss entry or
fill-queue word, it gives the outcome, or states that the order is free.

1 Clocks and conventions
========================

The design has two clocks, which are asynchronous to each other.

============  ==========  ===========  ======================================
clock         ``func``    ``shift``    use
============  ==========  ===========  ======================================
``clk``       0.9375 ns   10 ns        every port except the ring's
``ring_clk``  10 ns       10 ns        register ring
============  ==========  ===========  ======================================

Every signal is sampled at the rising edge of its clock. A valid/ready port
transfers one word at each rising ``clk`` edge at which valid and ready are
both high. The sender holds valid and data stable until the transfer. Edge
numbers in this document count rising ``clk`` edges, with edge 0 at the
transfer that starts the sequence described.

2 Top ports
===========

2.1 Port list
-------------

The ports of ``dnlc_top`` are listed below with their die edge.

=====================  ====  ======  =====  =====================================
port                   dir   width   edge   meaning
=====================  ====  ======  =====  =====================================
``clk``                in    1       north  core clock
``rst_n``              in    1       north  core reset, active low, asynchronous
``lkp_valid``          in    1       north  lookup offered
``lkp_data``           in    312     north  lookup word (section 2.2)
``lkp_ready``          out   1       north  lookup port can take a word
``inv_valid``          in    1       north  invalidation offered
``inv_data``           in    312     north  invalidation word (section 2.2)
``inv_ready``          out   1       north  invalidation port can take a word
``rsp_valid``          out   1       north  response offered
``rsp_data``           out   80      north  response word (section 2.3)
``rsp_ready``          in    1       north  engine takes the response
``miss_valid``         out   1       south  miss request offered
``miss_data``          out   312     south  miss word (section 2.4)
``miss_ready``         in    1       south  walker takes the miss
``fill_valid``         in    1       south  fill word present (credit based)
``fill_data``          in    80      south  fill word (section 2.5)
``fill_credit``        out   1       south  one fill-queue word freed
``ring_clk``           in    1       east   ring clock
``ring_rst_n``         in    1       east   ring reset, active low, asynchronous
``ring_in_valid``      in    1       east   ring packet in
``ring_in_data``       in    40      east   ring packet (section 6)
``ring_out_valid``     out   1       east   ring packet out
``ring_out_data``      out   40      east   ring packet (section 6)
``scan_en``            in    1       east   scan shift enable
``scan_in``            in    N       east   scan chain inputs (section 8)
``scan_out``           out   N       east   scan chain outputs (section 8)
=====================  ====  ======  =====  =====================================

``lkp_ready`` and ``inv_ready`` are driven from registers. They fall only when
the port's two-entry skid is full or while the core is in reset, so a port
that sees one word a cycle with room at the banks takes one word a cycle.

2.2 Lookup and invalidation words
---------------------------------

A lookup and an invalidation have the same layout.

===========  =========  ==================================================
field        bits       meaning
===========  =========  ==================================================
tag          311:300    engine's request tag, returned in the response
parent       299:262    parent object ID
length       261:256    name length in bytes, 1 to 32
name         255:0      name, byte 0 in bits 7:0, byte i in bits 8i+7:8i
===========  =========  ==================================================

The key is parent, length and the name bytes below the length. Bytes at and
past the length are ignored and are taken as zero everywhere inside the
block (hash, arrays, compares and the miss word). Lengths 0 and 33 to 63 are
reserved: the engine never sends them, and the block's behaviour for them is
not specified. A name of up to 16 bytes is short, a longer one is long.

The tag of an invalidation is not used, since an invalidation has no
response. The engine keeps the tags of its outstanding lookups distinct.

2.3 Response word
-----------------

Every accepted lookup gets exactly one response, unless a core reset
intervenes (section 5). Responses do not keep the order of their lookups.

==========  =======  =====================================================
field       bits     meaning
==========  =======  =====================================================
tag         79:68    the lookup's tag
status      67:64    outcome, from the table below
child       63:0     child entry where the status carries one, else zero
==========  =======  =====================================================

The status codes are listed below.

=====  ==========================  ===========  ==========================
code   status                      child        cache after the response
=====  ==========================  ===========  ==========================
0      reserved, never sent        ..           ..
1      hit                         cached       unchanged
2      negative hit                zero         unchanged
3      filled                      fill's       positive entry written
4      filled negative             zero         negative entry written
5      filled uncached             fill's       not written
6      invalidated, never sent     ..           ..
7      fill error                  zero         not written
8      filled negative uncached    zero         not written
9-15   reserved, never sent        ..           ..
=====  ==========================  ===========  ==========================

Code 6 is kept for the plan's status list but is never sent, because an
invalidation is not answered (section 4.3).

The response port takes the responses of the four banks in round-robin
order. The bank of a response is the bank field of its lookup's key hash
(section 3). After a response of bank ``b``, the next response comes from
the first of banks ``b + 1``, ``b + 2``, ``b + 3`` and ``b`` (modulo 4) that
has a response waiting, and after a core reset the order starts at bank 0.
The bank is chosen when the port register takes the response, which is at
the transfer of the previous response, or as soon as a response is waiting
while the port is empty. A response stays waiting until it is chosen, so a
bank with a response waiting is served within four responses. While every
bank has a response waiting, responses leave bank by bank in the order
``b + 1``, ``b + 2``, ``b + 3``, ``b``. A bank's responses (fill responses
and lookup responses) leave in the order in which the bank made them, so a
hit never waits behind fill responses made after it, and a hit that finds an
entry written by a fill leaves after that fill's response.

Which banks have a response waiting is known at the ports after a hold.
When ``rsp_valid`` has been high and ``rsp_ready`` low at each of the last 32
edges, no miss or fill is outstanding, no bank has more than four unanswered
lookups, and every unanswered lookup is a hit accepted at least 32 edges
earlier, then every bank with an unanswered lookup other than the one at the
port has a response waiting. The response at the port was chosen before the
hold, so these banks bind only the responses after it.

2.4 Miss word
-------------

A lookup that misses takes one of 32 miss-table entries and is sent to the
table walker. Misses are not merged: two lookups of one key that both miss
take two entries.

============  =========  ==================================================
field         bits       meaning
============  =========  ==================================================
index         311:307    miss-table entry, 0 to 31
generation    306:300    entry's generation count
parent        299:262    lookup's parent
length        261:256    lookup's length
name          255:0      lookup's name, bytes past the length zero
============  =========  ==================================================

Each entry keeps a 7-bit generation count that advances by one (modulo 128)
at each allocation of the entry; the miss word carries the advanced value.
The generation counts are not reset by ``rst_n``: they keep counting across a
core reset, and their power-up value is arbitrary. A fill made for a miss
sent before a core reset therefore matches an entry allocated after it only
if that entry has been allocated a multiple of 128 times in between. The allocation order of free entries is not specified.

2.5 Fill word and fill credits
------------------------------

The walker answers each miss with one fill word. The fill port has no ready:
the walker sends a word only when it holds a credit.

==============  =======  ================================================
field           bits     meaning
==============  =======  ================================================
index           79:75    miss index from the miss word
generation      74:68    generation from the miss word
fill status     67:64    0 positive, 1 negative, 2 walker error
child           63:0     child entry (positive fills)
==============  =======  ================================================

Fill status values 3 to 15 are taken as walker error. The walker returns or
drops every walk before its entry is allocated 128 more times, across core
resets too, since a stale fill is recognized by its generation alone. The walker holds 128
credits after each core reset ends and spends one for each word it sends.
``fill_credit`` is high for one cycle for each fill-queue word freed, and
words are freed in arrival order. At most one word is freed each cycle.

A fill is checked when it leaves the fill queue. If its index is not pending,
or its generation differs from the entry's, it is dropped: it gets no
response and is counted (section 6.4). Otherwise the entry is released and
the lookup that made the miss is answered. A walker error is answered with
status 7 and writes nothing. A positive or negative fill is answered with
status 3 or 4 when it is written into the cache, and with status 5 or 8 when
it is not (section 4.2).

3 Key hash
==========

A fixed XOR matrix maps the 300 key bits to 27 hash bits. Key bit ``i`` is bit
``i`` of the word ``{parent, length, masked name}``, that is, of bits 299:0 of
the lookup word with the bytes past the length cleared. Its column of the
matrix is

    W(i) = bits 31:5 of ((i + 1) * 0x9E3779B1 mod 2^32),  i = 0 .. 299

and hash bit ``j`` is the XOR of the key bits ``i`` for which bit ``j`` of
``W(i)`` is set. Each hash bit is the XOR of 143 to 154 key bits, and the 27
rows are linearly independent. For example, ``W(0)`` is ``0x4F1BBCD``,
``W(1)`` is ``0x1E3779B`` and ``W(299)`` is ``0x34814DB``.

The hash is split as follows.

==========  ======  =====================================================
field       bits    use
==========  ======  =====================================================
bank        26:25   bank that holds the key
set         24:18   set within the bank
signature   17:0    stored in the tag word, compared with it
==========  ======  =====================================================

The invalidation signature is parent, length and the 27 hash bits (71 bits).
Two keys with equal invalidation signatures are indistinguishable to every
invalidation, and also to the choice of the way that a fill writes.

4 Behaviour
===========

4.1 Lookups and the cache
-------------------------

Each bank holds 128 sets of two ways. An entry holds the key's tag word
(negative flag, length, parent, signature), the name and the child. A lookup
hits when a valid entry of its set has the lookup's length, parent and
signature and its name equals the lookup's under the length mask. A hit on a
positive entry is answered with status 1 and the entry's child, a hit on a
negative entry with status 2. Otherwise the lookup misses.

A positive fill that is cached writes its key and child, a negative fill its
key with the negative flag. A fill writes the way whose valid entry has the
fill's tag word (compared without the negative flag, so a negative fill
replaces a positive entry of its key and the other way round), else an invalid way (way 0 first), else the way that the
set's replacement bit names; after every write the bit names the way not
written. A fill does not issue while an earlier fill of its set has issued
and not completed its writes, so each fill chooses its way from the ways as
every earlier fill left them. Which lookups
hit is therefore not fully visible at the ports: the testbench checks what a
hit returns and the status of each fill, not whether a given lookup hits.

A hit of a lookup L on key K returns the child of a fill F of K such that F
was answered with status 3 or 4 before L's response, the lookup that made F's
miss was accepted before L, and no invalidation with K's invalidation
signature was accepted at an edge after that lookup and no later than L.
No core reset lies between F's miss and L.

4.2 Coherence rule
------------------

A fill is cached only if no invalidation of its key was accepted after the
lookup that caused the miss. For a lookup L0 accepted at edge ``a`` whose
fill F is accepted at the fill port at edge ``f`` and answered at edge ``r``,
and an invalidation with L0's invalidation signature accepted at edge ``e``:

=================  =======================================================
edge of the inv.   F's status
=================  =======================================================
e <= a             not affected (an invalidation accepted at ``a`` is
                   ordered before L0)
a < e <= f         5 or 8 (not cached), or 7 for a walker error
f < e <= r         either cached or not; if cached, the entry is cleared
                   before any lookup accepted at or after ``e`` reads it
e > r              not affected; the entry is cleared
=================  =======================================================

A fill is also not cached while the cache is disabled, and a negative fill
is not cached while negative entries are disabled (section 6.3). Walker
errors are never cached.

4.3 Invalidations
-----------------

An invalidation clears every entry of its set whose tag word has the
invalidation's length, parent and signature, whether positive or negative,
and marks every pending miss with its invalidation signature uncacheable.
It has no response. Its effect is defined by port order: every lookup
accepted at the same edge as the invalidation or later sees it, and every
fill covered by section 4.2 is not cached. An invalidation of a key that is
not cached changes nothing that the ports can see, except for false matches
(equal signatures), which cost only later misses.

An invalidation is matched against all 32 miss-table entries in the cycle
after its port register, that is, the match of an invalidation accepted at
edge ``e`` is complete at edge ``e + 1``.

4.4 Order
---------

Lookups and invalidations take effect in the order in which the ports
accepted them, across both ports. Of a lookup and an invalidation accepted at
the same edge, the invalidation is first. The block keeps this order even
when a bank has no queue credit: a request waits while an older request from
the other port waits. Responses and fill answers of different lookups
keep no order among themselves beyond the bank order of section 2.3, and
misses of different banks keep none. Misses of one bank leave in the order
of their lookups. The miss table
grants free entries to the four banks' miss channels in round-robin order,
so a bank's waiting miss is granted within four grants once an entry is
free.

4.5 Throughput and latency
--------------------------

A bank starts a lookup every cycle for short names and every second cycle for
long ones. With evenly hashed lookups (evenly hashed: each bank takes every
fourth lookup) at one a cycle, ``rsp_ready`` high and every lookup a hit, the
block accepts one lookup a cycle. An uncontended hit is answered with
``rsp_valid`` high at edge 9 and transferred at edge 10 for banks 0 and 1, and
at edges 10 and 11 for banks 2 and 3, against the limit of 13 cycles from the
lookup's transfer to its response's transfer.

5 Reset
=======

5.1 Core reset
--------------

``rst_n`` is sampled by a two-stage synchronizer, whose output feeds one
register for the top's logic and one for each bank, so that the whole core
enters and leaves reset at the same edge. Let F be the first edge that
samples ``rst_n`` low and R the first edge that samples it high again.

============================  ============================================
from / to                     ports
============================  ============================================
after edge F + 1              ``lkp_ready``, ``inv_ready``, ``rsp_valid``,
                              ``miss_valid`` and ``fill_credit`` are low
until edge R + 3              they stay low
after edge R + 3              ``lkp_ready`` and ``inv_ready`` are high; the
                              first transfer can occur at edge R + 4
============================  ============================================

Every lookup, invalidation, miss and fill inside the block at edge F + 1 is
lost: it gets no response. A fill word taken at edge F or F + 1 may be counted
in fills accepted before the counters clear, and is lost. The cache becomes
empty, the miss table and the fill queue empty, and the walker restarts with
128 credits, which it may spend from edge R + 4. Fill words sent at or before
edge R + 3 are ignored. The generation counts are kept. Fills for misses sent
before the reset that arrive after it are dropped (section 2.4). The core's
copies of the control registers return to their reset values (0x3 at the top,
0 at a bank) and take the ring registers' values again within 12 ``ring_clk``
cycles after edge R + 3. The ring keeps running.

Counter reads keep the bound of section 6.4 through a core reset, since the
core side of the ring crossing keeps running and copies the cleared counters.

``rst_n`` must stay low for at least 32 ``clk`` cycles. The synchronizer and
the reset registers need three edges, and the rest is margin for the
pipelines and handshakes behind the ports, each of which clears in one edge.

5.2 Ring reset
--------------

``ring_rst_n`` is sampled by a two-stage synchronizer in the ring domain that
feeds the ring nodes from registers in the same way. While the ring is in
reset, ``ring_out_valid`` is low and packets offered at ``ring_in`` are
dropped. Let RF and RR be the first ``ring_clk`` edges that sample
``ring_rst_n`` low and high. A packet sampled at ``ring_in`` from edge RF - 3
to edge RR + 2 is lost, even one that a node has served, and a packet sampled
at RR + 3 or later is served. The control registers return to their reset
values, and the ring side copies of the counters clear. For up to 12
``ring_clk`` cycles after the ring reset ends, a counter read may return zero,
and after that the bound of section 6.4 holds again. The core keeps running,
its counters keep counting, and it keeps the last configuration it received,
which may miss a write served in the 12 ``ring_clk`` cycles before the reset.
Within 12 ``ring_clk`` cycles after the ring reset ends the core holds the
control register's value.

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles. The crossing
needs the reset to outlast the core's reaction to the cleared request (up to
four ``clk`` cycles, which in ``shift`` are four ``ring_clk`` cycles), the
synchronizer and reset register add two, and two are margin.

5.3 Both resets
---------------

Both resets may be asserted together, in any order and at any phase of the
two clocks. After both have ended, each domain behaves as after its own
reset alone. At power-up, ``ring_rst_n`` must have been low for at least 8
``ring_clk`` cycles, with ``ring_clk`` running, before ``rst_n`` ends;
otherwise the core's configuration is undefined until 12 ``ring_clk`` cycles
after the ring reset ends. A core reset during a ring reset leaves the core
with either the kept configuration or the reset value 0x3.

6 Register ring
===============

6.1 Packet
----------

The ring carries 40-bit packets on ``ring_clk``.

==========  =======  ========================================================
field       bits     meaning
==========  =======  ========================================================
write       39       1 write, 0 read
hop         38:36    hop count
register    35:32    register number within the node
data        31:0     write data, or read data on the way back
==========  =======  ========================================================

6.2 Nodes and hops
------------------

The ring passes through five nodes, one register stage each: the top's node
(node 0), then the nodes of banks 0, 1, 2 and 3 (nodes 1 to 4), and returns to
``ring_out``. A packet sampled at ``ring_in`` at ring edge t leaves on
``ring_out`` after ring edge t + 4. A node that receives a packet with hop
count zero serves it and sends it on with count seven. A node sends a packet
that arrives with count seven unchanged, and decrements any other count.
A packet injected with count k (0 to 4) is therefore served by node k only
and returns with count seven, and a packet that returns with another count
was not served. Count seven must not be injected.

A node serves a read by replacing the data with the register's value, and a
write by storing the data and sending the packet on unchanged. Reads of an
unused register return zero, and writes to it or to a read-only register are
ignored.

6.3 Register map
----------------

The top's node holds the identification, the configuration and the top's
counters.

=====  ===========================  ======  ===========================
reg    name                         access  reset
=====  ===========================  ======  ===========================
0      identification 0x444E4C43    read    constant
1      control                      r/w     0x3
2      lookups accepted             read    0
3      invalidations accepted       read    0
4      misses sent                  read    0
5      fills accepted               read    0
6      fills dropped                read    0
7      responses sent               read    0
=====  ===========================  ======  ===========================

Control bit 0 enables the cache, bit 1 enables negative entries and bit 2
holds the top's counters at zero while it is set. Its other bits read zero.
While the cache is disabled, every lookup misses and no fill is cached.
While negative entries are disabled, a lookup that matches a negative entry
misses and no negative fill is cached. Disabling the cache or negative
entries keeps the entries, invalidations still clear them, and they can hit
again once enabled.

Each bank's node holds that bank's counters.

=====  ===========================  ======  ===========================
reg    name                         access  reset
=====  ===========================  ======  ===========================
0      control                      r/w     0x0
1      lookups                      read    0
2      hits                         read    0
3      negative hits                read    0
4      misses                       read    0
5      invalidations                read    0
6      entries cleared              read    0
7      fills written                read    0
8      fills not cached             read    0
=====  ===========================  ======  ===========================

Bank control bit 0 holds that bank's counters at zero while it is set. A
bank's "fills not cached" counts every fill answered with status 5, 7 or 8.
"entries cleared" counts entries cleared by invalidations.

6.4 Counters and crossings
--------------------------

Every counter is 32 bits wide, counts in the ``clk`` domain, wraps at 2^32 and
is cleared by ``rst_n``. A top counter includes a port transfer from the
``clk`` edge after it, and a bank counter includes a lookup, invalidation or
fill once its bank has answered or applied it, before any response to it
leaves the block. A read returns a ring-side copy of the counter, kept current
by a free-running request and acknowledge crossing. The copy that a read
returns is a value that the counter held at some ``clk`` edge within the 12
``ring_clk`` cycles before the ring edge that serves the read. The control
register crosses the other way in the same form, and a write takes effect in
the core within 12 ``ring_clk`` cycles of the ring edge that serves it.

7 Partition boundary
====================

7.1 Rules
---------

Every signal across the boundary of ``dnlc_bank``, apart from the clocks and
the scan chains, is driven from a register on one side and, apart from the request and fill channels, which the bank
captures directly into its queue and fill path, is captured into a register
on the other. The bank's resets are synchronous inputs driven from the top's
reset registers. Lookups and invalidations enter by credit, responses and
misses leave by valid/ready, and fills enter on a fixed path with reserved
response space.

7.2 Ports of dnlc_bank
----------------------

The partition's ports are listed below. Field layouts are in section 7.3.

=========================  ====  ======  ===========================================
port                       dir   width   meaning
=========================  ====  ======  ===========================================
``clk``                    in    1       core clock
``rst_n``                  in    1       core reset, active low, synchronous
``ring_clk``               in    1       ring clock
``ring_rst_n``             in    1       ring reset, active low, synchronous
``cfg_cache_enable``       in    1       control bit 0, core domain
``cfg_negative_enable``    in    1       control bit 1, core domain
``req_lkp_valid``          in    1       lookup written into the queue
``req_lkp_data``           in    337     lookup request
``req_inv_valid``          in    1       invalidation written into the queue
``req_inv_data``           in    69      invalidation request
``req_credit``             out   1       one queue entry freed
``rsp_valid``              out   1       response offered
``rsp_data``               out   80      response word, as ``rsp_data`` at the top
``rsp_ready``              in    1       top takes the response
``miss_valid``             out   1       miss beat offered
``miss_last``              out   1       last beat of the miss
``miss_data``              out   210     miss beat
``miss_ready``             in    1       top takes the beat (an entry is granted)
``fill_valid``             in    1       fill beat
``fill_last``              in    1       last beat of the fill
``fill_data``              in    276     fill beat
``fill_rsp_credit``        out   1       one fill-response slot freed
``ring_in_valid``          in    1       ring packet from the previous node
``ring_in_data``           in    40      ring packet
``ring_out_valid``         out   1       ring packet to the next node
``ring_out_data``          out   40      ring packet
``scan_en``                in    1       scan shift enable
``scan_in``                in    M       scan chain inputs
``scan_out``               out   M       scan chain outputs
=========================  ====  ======  ===========================================

7.3 Channels
------------

**Requests.** The top holds ``BANK_QUEUE_DEPTH`` credits for each bank and
spends one for each lookup or invalidation it sends. The bank writes a
request into its queue at the edge at which its valid is high, and raises
``req_credit`` for one cycle when an entry leaves the queue (at most one a
cycle). A lookup and an invalidation may arrive at the same edge, and the
invalidation is then ahead of the lookup. The credit loop, from the edge at
which the top spends a credit to the first edge at which it can spend it
again, is 4 cycles, and ``BANK_QUEUE_DEPTH`` is at least 4.

The lookup request carries, most significant first: tag 12, parent 38,
length 6, set 7, signature 18, masked name 256 (bits 336:0). The invalidation
request carries parent 38, length 6, set 7, signature 18 (bits 68:0).

**Responses.** ``rsp_valid`` and ``rsp_data`` come from a bank register and
``rsp_ready`` from a top register. A word transfers at each edge at which
both are high. The top may raise ``rsp_ready`` without ``rsp_valid``.

**Misses.** A miss crosses in one beat for a short name and two for a long
one. Each beat carries, most significant first: tag 12, parent 38, length 6,
set 7, signature 18, uncacheable 1, name half 128 (bits 209:0). The first beat
carries name bytes 0 to 15, the second bytes 16 to 31 and the same header.
The top raises ``miss_ready`` only when it has reserved a free miss-table
entry for that bank's head miss, and holds it until the last beat transfers.
The bank presents the second beat in the cycle after the first transfers, so
a miss leaves its FIFO in one or two consecutive cycles. The top takes the
uncacheable flag as the OR of the beats' flags. A miss stays in the bank's
miss FIFO, where invalidations can mark it, until its last beat transfers.

**Fills.** A fill crosses in one beat for a short name and two consecutive
beats for a long one, and is never stalled. Each beat carries, most
significant first: tag 12, parent 38, length 6, set 7, signature 18, child 64,
kind 2 (0 positive, 1 negative, 2 walker error), cacheable 1, name half 128
(bits 275:0), with the name halves as for misses. Fills win the bank's issue.
The top holds ``FILL_RSP_CREDITS`` credits for each bank and sends a fill to
a bank only when it holds one. The bank raises ``fill_rsp_credit`` for one
cycle when a fill's response leaves its fill-response FIFO.

**Ring.** The ring ports are in the ``ring_clk`` domain. A bank's node is one
register stage from ``ring_in`` to ``ring_out``.

8 Scan
======

Every flop is on a scan chain of at most 400 flops, and each chain is in one
clock domain. The top has ``TOP_SCAN_CHAINS`` chains of its own, and passes
each bank's ``BANK_SCAN_CHAINS`` chains straight to its east edge: top chain
``k`` is on ``scan_in[k]`` and ``scan_out[k]``, and chain ``k`` of bank ``b``
on bit ``TOP_SCAN_CHAINS + b * BANK_SCAN_CHAINS + k``. The chain counts are
set from the first synthesis. The chains are stitched after placement, so
in the RTL the scan outputs are driven low. ``scan_en`` high selects the shift
path of every scan flop and opens every clock gate.
