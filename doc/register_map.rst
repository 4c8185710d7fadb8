===========================
Murau-DNLC register map
===========================

The configuration and counters of Murau-DNLC are reached through a register
ring on ``ring_clk`` (100 MHz), which is asynchronous to the core clock. The
ring enters the block at ``ring_in_valid`` and ``ring_in_data`` and leaves at
``ring_out_valid`` and ``ring_out_data``, all on the east edge. It passes
through five nodes, one register stage each: the top's node (node 0) and the
nodes of banks 0, 1, 2 and 3 (nodes 1 to 4). A packet sampled at
``ring_in`` at ring edge ``t`` is served by node ``k`` at edge ``t + k`` and
leaves on ``ring_out`` after edge ``t + 4``. This map agrees with the
Murau-DNLC interface specification, section 6.

1 Packet
========

Each packet is 40 bits wide, with the fields below.

==========  =======  ========================================================
field       bits     meaning
==========  =======  ========================================================
write       39       1 write, 0 read
hop         38:36    hop count
register    35:32    register number within the node
data        31:0     write data, or read data on the way back
==========  =======  ========================================================

A packet is present at ``ring_in`` in each ring cycle in which
``ring_in_valid`` is high.

2 Hops
======

A node that receives a packet with hop count zero serves it and sends it on
with count seven. A node sends on a packet that arrives with count seven
unchanged and decrements any other count. A packet is therefore addressed to
node ``k`` by injecting it with count ``k``, as listed below.

=============  ===========  ==============================
hop injected   served by    hop on return
=============  ===========  ==============================
0              top node     7
1              bank 0       7
2              bank 1       7
3              bank 2       7
4              bank 3       7
5              no node      0
6              no node      1
7              ..           must not be injected
=============  ===========  ==============================

A packet that returns with count seven was served, and one that returns with
any other count was not. A node serves a read by replacing the data with the
register's value, and a write by storing the data and sending the packet on
unchanged. A read of an unused register returns zero, and a write to an
unused or read-only register is ignored, but the packet still returns with
count seven.

For example, a read of the hits of bank 2 is injected as ``0x3200000000``
(read, hop 3, register 2) and returns as ``0x72`` followed by the eight hex
digits of the count. A write of 0x1 to the top's control register is
injected as ``0x8100000001`` and returns as ``0xF100000001``.

3 Top node
==========

3.1 Registers
-------------

The top's node holds the identification, the configuration and the top's
counters. Its registers are listed below. After the reset named in the
"cleared by" column, a register reads its reset value, and the other reset
leaves it unchanged. A register with no reset listed always reads its reset
value. The domain is the clock on which the register changes. Writes to a
register with access "read" and to unused registers are ignored. The
testbench's register table is generated from the tables of sections 3 and 4
(``make register-map``), so their columns must keep their headings.

=====  ======================  ======  ==========  ==========  ========
reg    name                    access  reset       cleared by  domain
=====  ======================  ======  ==========  ==========  ========
0      identification          read    0x444E4C43  ..          ..
1      control                 r/w     0x00000003  ring_rst_n  ring_clk
2      lookups accepted        read    0x00000000  rst_n       clk
3      invalidations accepted  read    0x00000000  rst_n       clk
4      misses sent             read    0x00000000  rst_n       clk
5      fills accepted          read    0x00000000  rst_n       clk
6      fills dropped           read    0x00000000  rst_n       clk
7      responses sent          read    0x00000000  rst_n       clk
8-15   unused                  ..      0x00000000  ..          ..
=====  ======================  ======  ==========  ==========  ========

The identification reads "DNLC" in ASCII.

3.2 Control register
--------------------

The fields of the top's control register are listed below. Bits 0 and 1 are
sent to every bank.

=====  ======  =====================  ======  =====  ===========================================
reg    bits    field                  access  reset  effect while set
=====  ======  =====================  ======  =====  ===========================================
1      0       cache enable           r/w     1      lookups may hit and fills may be cached
1      1       negative-entry enable  r/w     1      negative entries may hit and negative fills
                                                     may be cached
1      2       counter clear          r/w     0      the top's counters are held at zero
1      31:3    reserved               read    0      ..
=====  ======  =====================  ======  =====  ===========================================

While the cache is disabled, every lookup misses and no fill is cached. While
negative entries are disabled, a lookup that matches a negative entry misses
and no negative fill is cached. Disabling the cache or negative entries keeps
the entries, invalidations still clear them, and they can hit again once
enabled.

4 Bank nodes
============

4.1 Registers
-------------

Each bank's node holds that bank's counters. The four bank nodes are
identical and are told apart only by their place on the ring. Their
registers are listed below, with the columns of section 3.1.

=====  ======================  ======  ==========  ==========  ========
reg    name                    access  reset       cleared by  domain
=====  ======================  ======  ==========  ==========  ========
0      control                 r/w     0x00000000  ring_rst_n  ring_clk
1      lookups                 read    0x00000000  rst_n       clk
2      hits                    read    0x00000000  rst_n       clk
3      negative hits           read    0x00000000  rst_n       clk
4      misses                  read    0x00000000  rst_n       clk
5      invalidations           read    0x00000000  rst_n       clk
6      entries cleared         read    0x00000000  rst_n       clk
7      fills written           read    0x00000000  rst_n       clk
8      fills not cached        read    0x00000000  rst_n       clk
9-15   unused                  ..      0x00000000  ..          ..
=====  ======================  ======  ==========  ==========  ========

4.2 Control register
--------------------

The fields of a bank's control register are listed below.

=====  ======  =====================  ======  =====  ===========================================
reg    bits    field                  access  reset  effect while set
=====  ======  =====================  ======  =====  ===========================================
0      0       counter clear          r/w     0      the bank's counters are held at zero
0      31:1    reserved               read    0      ..
=====  ======  =====================  ======  =====  ===========================================

5 Counters
==========

Every counter is 32 bits wide, counts in the ``clk`` domain, wraps at 2^32,
and is cleared by ``rst_n``. The events that the counters count are listed
below.

===========================  ==================================================================
counter                      counts
===========================  ==================================================================
lookups accepted             lookup words transferred at the lookup port
invalidations accepted       invalidation words transferred at the invalidation port
misses sent                  miss words transferred at the miss port
fills accepted               fill words taken at the fill port
fills dropped                fill words dropped at the check, because the index was not
                             pending or the generation differed
responses sent               response words transferred at the response port
lookups                      lookups issued by the bank
hits                         lookups answered with status 1
negative hits                lookups answered with status 2
misses                       lookups of the bank that missed
invalidations                invalidations issued by the bank
entries cleared              entries cleared by invalidations, two for an invalidation that
                             clears both ways
fills written                fills answered with status 3 or 4
fills not cached             fills answered with status 5, 7 or 8
===========================  ==================================================================

A top counter includes a port transfer from the ``clk`` edge after it, and a
bank counter includes a lookup, invalidation or fill once its bank has
answered or applied it, before any response to it leaves the block. A read
returns a ring-side copy of the counter, kept current by a free-running
request and acknowledge crossing. The value returned is one that the counter
held at some ``clk`` edge within the 12 ``ring_clk`` cycles before the ring
edge that serves the read. The control registers cross the other way in the
same form, and a write takes effect in the core within 12 ``ring_clk`` cycles
of the ring edge that serves it.

6 Resets
========

A core reset (``rst_n``) clears every counter. Let R be the first ``clk`` edge
that samples ``rst_n`` high again (Murau-DNLC interface specification, section
5.1). The core's copies of the control registers return to their reset values
(0x3 at the top, 0 at a bank) and take the ring registers' values again within
12 ``ring_clk`` cycles after edge R + 3. The ring keeps running.

A ring reset (``ring_rst_n``, at least 8 ``ring_clk`` cycles long) returns
the control registers to their reset values and clears the ring-side copies,
which are brought back within 12 ``ring_clk`` cycles. While the ring is in
reset, ``ring_out_valid`` is low and packets at ``ring_in`` are dropped. The
core keeps running, and its counters keep counting.
