Ledbury-CVE interface
=====================

Ledbury-CVE verifies Deflate compression. For every 4 KB source page it takes
the compressed page that a compressor made of it, inflates the compressed page,
compares every output byte with the source and returns one result word. Results
leave in page order. This document gives everything that can be seen at the
ports of ``cve_top`` and of its lane partition ``cve_lane``, the register ring,
and what happens when two requests meet on one resource. The testbench and the
reference model (``model/cve_model.py``) are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous to ``ring_clk``

Each reset passes a two-stage synchronizer in its own domain. Assertion acts at
once, release is seen two clock edges after ``rst_n`` (or ``ring_rst_n``)
rises. Inputs sampled at those two edges are ignored, and the logic acts on
inputs from the third edge. The reset must be held low for at least four edges
of its clock. All other registers have a synchronous reset.

Every port is sampled and driven on the rising edge of its clock. Inputs need
only meet setup and hold; every output comes straight from a register, except
``src_tready`` and ``cmp_tready``, which are also forced low while the core
reset is asserted.

Source pages
------------

The source stream is AXI4-Stream, 128 bits, in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``src_tvalid``
     - in
     - beat valid
   * - ``src_tready``
     - out
     - beat accepted when both are high
   * - ``src_tdata[127:0]``
     - in
     - 16 page bytes, byte *k* of the beat on bits ``8k+7:8k``
   * - ``src_tlast``
     - in
     - last beat of the page
   * - ``src_tuser[15:0]``
     - in
     - page tag, read on the first beat of a page only

A source page is exactly 256 beats (4,096 bytes) with ``src_tlast`` on beat
255. Byte *n* of the page is byte ``n mod 16`` of beat ``n / 16``.

Compressed pages
----------------

The compressed stream is AXI4-Stream, 64 bits, in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cmp_tvalid``
     - in
     - beat valid
   * - ``cmp_tready``
     - out
     - beat accepted when both are high
   * - ``cmp_tdata[63:0]``
     - in
     - 8 bytes of raw Deflate, byte *k* on bits ``8k+7:8k``
   * - ``cmp_tkeep[7:0]``
     - in
     - byte enables, all ones except on the last beat
   * - ``cmp_tlast``
     - in
     - last beat of the page

A compressed page is 1 to 4,096 bytes of raw Deflate (RFC 1951, no zlib or
gzip wrapper), in which every block is a dynamic-Huffman block. On the last
beat ``cmp_tkeep`` is a contiguous run of ones from bit 0 (``8'h01`` to
``8'hff``). Bits are taken from each byte starting with the least significant,
as RFC 1951 section 3.1.1 says.

The *n*-th compressed page belongs to the *n*-th source page. The two streams
are independent: either may run ahead of the other by up to one page for each
enabled lane.

Results
-------

Results use a valid/ready handshake, 64 bits, in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``res_valid``
     - out
     - result word valid
   * - ``res_ready``
     - in
     - result word taken when both are high
   * - ``res_data[63:0]``
     - out
     - result word, held while ``res_valid`` is high and ``res_ready`` low

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - tag
     - ``src_tuser`` of the page's first source beat
   * - 16
     - pass
     - 1 when the page verified, with code 0 and offset 4,096
   * - 23:17
     - reserved
     - 0
   * - 31:24
     - code
     - error code (table below), 0 on a pass
   * - 44:32
     - offset
     - byte position of the error (see below), 4,096 on a pass
   * - 63:45
     - reserved
     - 0

There is one result word for every page, in page order. A page's word is sent
only when its lane has reported and both streams have passed the end of the
page, so a framing fault found late in either stream still decides the code,
whatever ``res_ready`` did before. Once ``res_valid`` is high it stays high,
with ``res_data`` unchanged, until ``res_ready`` is seen.

The offset counts output bytes. For a data mismatch it is the position of the
first byte that differs. For any other lane error it is the output position
at which the error was found, which is the number of bytes that the page had
produced up to the symbol, field or code in error (for an error inside a match,
the position of the match's first byte). A framing error has offset 0.

Error codes
-----------

The high nibble of the code is the class, after the reference document on
error handling verification of a hardware decompression IP (Table I), with two
classes of our own (data mismatch and framing). A page reports exactly one
code: the first error in stream order. Errors found at the same point of the
stream are ranked as the table lists them.

.. list-table::
   :header-rows: 1

   * - code
     - class
     - condition
   * - ``8'h11``
     - invalid block header
     - BTYPE is 11 (reserved)
   * - ``8'h12``
     - invalid block header
     - HLIT above 286 codes (field value 30 or 31)
   * - ``8'h13``
     - invalid block header
     - HDIST above 30 codes (field value 30 or 31)
   * - ``8'h14``
     - invalid block header
     - stored block (BTYPE 00), not supported
   * - ``8'h15``
     - invalid block header
     - fixed-Huffman block (BTYPE 01), not supported
   * - ``8'h21``
     - unbalanced Huffman tree
     - code-length code over-subscribed
   * - ``8'h22``
     - unbalanced Huffman tree
     - code-length code incomplete
   * - ``8'h23``
     - unbalanced Huffman tree
     - literal/length code over-subscribed
   * - ``8'h24``
     - unbalanced Huffman tree
     - literal/length code incomplete
   * - ``8'h25``
     - unbalanced Huffman tree
     - distance code over-subscribed
   * - ``8'h26``
     - unbalanced Huffman tree
     - distance code incomplete, other than the two legal forms below
   * - ``8'h31``
     - received incorrect code
     - the next 15 bits match no code of the current code (only the unused
       one-bit distance code can do this)
   * - ``8'h32``
     - received incorrect code
     - a length code in a block that has no distance code
   * - ``8'h41``
     - invalid encoding
     - code-length repeat (16) with no previous length
   * - ``8'h42``
     - invalid encoding
     - code-length repeat past HLIT + HDIST lengths
   * - ``8'h43``
     - invalid encoding
     - no end-of-block code (symbol 256 has length 0)
   * - ``8'h51``
     - distance out of range
     - a match reaches back before the page start
   * - ``8'h61``
     - incomplete stream
     - the compressed page ends before the final end-of-block code
   * - ``8'h71``
     - padding byte error
     - non-zero bits after the final end-of-block code in its last byte
   * - ``8'h72``
     - padding byte error
     - bytes after the byte that holds the final end-of-block code
   * - ``8'h81``
     - data mismatch
     - an output byte differs from the source byte
   * - ``8'h82``
     - data mismatch
     - output longer than 4,096 bytes
   * - ``8'h83``
     - data mismatch
     - the final block ends with fewer than 4,096 bytes of output
   * - ``8'h91``
     - framing
     - source page short: ``src_tlast`` before beat 255
   * - ``8'h92``
     - framing
     - source page long: no ``src_tlast`` on beat 255
   * - ``8'h93``
     - framing
     - compressed page over 4,096 bytes
   * - ``8'h94``
     - framing
     - bad ``cmp_tkeep``

Decoding rules that fix the code:

- Deflate allows two incomplete distance codes, and both are legal here,
  whatever HDIST is: no distance code at all (every distance length zero, as
  an all-literal block sends it) and exactly one code of one bit. With the
  single one-bit code, the code ``1`` is unused and reports ``8'h31``.
- ``8'h41`` and ``8'h32`` are found at the code itself, before its extra bits;
  ``8'h42`` is found after the repeat's extra bits.
- Each Huffman code is decoded from the next 15 bits of the page, with bits
  past the end of the page read as zero. If those bits match no code the error
  is ``8'h31``. If they match a code longer than the bits that remain, the
  error is ``8'h61``. Any other field (header, extra bits, repeat counts) that
  runs past the end of the page is ``8'h61``.
- The header is checked field by field as it is read: BTYPE, then HLIT, then
  HDIST. The code-length code is checked after its HCLEN lengths are read
  (``8'h21`` before ``8'h22``). The literal/length and distance codes are
  checked after all HLIT + HDIST lengths are read, in the order ``8'h23``,
  ``8'h24``, ``8'h43``, ``8'h25``, ``8'h26``.
- A page may hold several dynamic blocks; only the last has BFINAL set.
- Length code 284 with extra bits 31 is length 258.
- At the final end-of-block code the output length is checked first
  (``8'h83``), then the rest of its byte (``8'h71``), then the bytes after it
  (``8'h72``).
- A literal or match that would write byte 4,096 or beyond reports ``8'h82``
  at offset 4,096, unless a byte before 4,096 in the same match differs. A
  match that reaches before the page start reports ``8'h51`` whatever its
  length.
- After a block without BFINAL the next block header follows at once, so a
  page whose last block lacks BFINAL reports the code of the header that the
  remaining bits give (``8'h14`` for zero bits), or ``8'h61`` when fewer than
  three bits remain.
- A framing code outranks any error that the lane found for that page.

Framing
-------

The top counts source beats. A run of *N* source beats up to and including a
beat with ``src_tlast`` is one page when *N* is 256 or less, and
``floor(N / 256)`` pages when it is longer. Beats 256k to 256k + 255 of the run
form page *k* of the run, and its tag is ``src_tuser`` of beat 256k. Beats
after the run's last whole page are taken, with ``src_tready`` high, and
dropped. Every page of the run
fails, with ``8'h92`` if it has 256 beats and ``8'h91`` if it has fewer, except
when the run is exactly 256 beats. Each of these pages takes one compressed
page, so the pairing of the two streams is kept: a lost ``src_tlast`` costs two
pages, and an early or a late one costs one.

Page *k* of a run, for *k* of 1 or more, exists only once its 256th beat
arrives. It counts in ``PAGES_IN`` then. Its lane, queue entry and compressed
page are those of the next dispatched page, as for any page. Until that beat
its earlier beats are taken and dropped, and ``src_tready`` stays high for
them.

A compressed page ends at its ``cmp_tlast``. Beats after the 512th of a page
are taken and dropped, and the page fails with ``8'h93``. A page whose
``cmp_tkeep`` is not all ones on a beat before the last, or is not a
contiguous run from bit 0 on the last beat, fails with ``8'h94``. When both
apply, the first found in beat order is reported, and ``8'h93`` when both are
found on the same beat. A source framing code outranks a compressed one.

The lane of a page that fails framing is aborted; the rest of both streams of
that page is taken and dropped.

Dispatch and flow control
-------------------------

Pages are dispatched in page order. Each page goes to the lowest-numbered lane
that is free and enabled in the core's copy of ``CONTROL``, and takes an entry
of the eight-entry order queue. The word waiting at the result port holds no
entry, so with ``res_ready`` low the block takes nine pages. A lane is free
once its previous page has reported to its queue entry, both streams have
passed the end of that page, and an abort sent for that page has reached the
lane.
Dispatch waits while the engine is disabled, no enabled lane is free, or the
queue is full. A page may be dispatched before its first beat arrives.

``src_tready`` is low while the source stream's next page has no lane, and
``cmp_tready`` is low while the compressed stream's next page has no lane.
Otherwise both are high, so a stream whose page is dispatched never waits on
the lane's progress. The top holds a whole compressed page per lane, and a lane
holds its whole source page.

A lane verifies an all-literal page of one dynamic block in fewer than 5,000
cycles, from the cycle its page is dispatched to the cycle its result reaches
the queue, when both streams deliver the page as fast as the ports allow.
With all four lanes busy on a sustained stream of such pages, one result word
leaves every 1,250 cycles or less on average; the testbench reports four times
the mean interval between result words as ``FIGURE page_cycles``.

Register ring
-------------

The ring node sits on the chip's daisy-chained register ring, in the
``ring_clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``
     - in
     - word valid
   * - ``ring_in_first``
     - in
     - the word is the first (command) word of a request
   * - ``ring_in_data[31:0]``
     - in
     - word
   * - ``ring_out_valid``
     - out
     - word valid
   * - ``ring_out_first``
     - out
     - first flag of the forwarded word
   * - ``ring_out_data[31:0]``
     - out
     - forwarded or answered word

Every valid word is registered and forwarded one ``ring_clk`` cycle later. The
ring never waits. A request is two valid words: a command word with the first
flag, then a data word without it. Cycles with ``ring_in_valid`` low may stand
between them.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:24
     - node
     - node number; this node answers to the parameter ``NODE_ID`` of
       ``cve_top`` (default ``8'h20``)
   * - 23:16
     - register
     - register address (table below)
   * - 15
     - write
     - 1 for a write, 0 for a read
   * - 14
     - response
     - 0 on a request; set by the node that answered it
   * - 13:0
     - reserved
     - forwarded unchanged

When a command word for this node arrives with the response bit clear, the
node forwards it with the response bit set and acts on the next valid word,
which is the request's data word. A read replaces the data word with the
register's value. A write stores the data word in the register and forwards it
unchanged. Writes to read-only or unused addresses change nothing, and reads of
unused addresses return 0. If the next valid word has the first flag, the
request is dropped and that word is taken as a new command. Words for other
nodes, answered requests and data words that follow no command of this node
are forwarded unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``8'h00``
     - ``ID``
     - read
     - ``32'h4356_0001``
     - block identifier and version
   * - ``8'h01``
     - ``CONTROL``
     - read/write
     - ``32'h0000_00f1``
     - bit 0 engine enable, bits 7:4 lane enable mask (bit 4 is lane 0),
       other bits read 0
   * - ``8'h02``
     - ``PAGES_IN``
     - read
     - 0
     - source pages taken, each counted at its first beat (see Framing for
       the later pages of a long run)
   * - ``8'h03``
     - ``PAGES_PASSED``
     - read
     - 0
     - result words sent with pass set
   * - ``8'h04``
     - ``PAGES_FAILED``
     - read
     - 0
     - result words sent with pass clear
   * - ``8'h05``
     - ``LAST_FAILURE``
     - read
     - 0
     - bits 15:0 tag and bits 23:16 code of the last failed result sent,
       other bits read 0
   * - ``8'h08`` to ``8'h0b``
     - ``LANE_PAGES0`` to ``LANE_PAGES3``
     - read
     - 0
     - result words sent for pages dispatched to lanes 0 to 3, framing
       failures included

The counters are 32 bits and wrap. They count in the ``clk`` domain, are
cleared by the core reset, and are copied together into ring-domain mirrors by
a repeating snapshot, so every snapshot holds the counts of one ``clk`` cycle,
and two reads may see different snapshots. A counter counts a page or a result
word in the ``clk`` cycle after its transfer. A counter that increments in the
cycle the snapshot is taken shows the increment in the next snapshot. A
snapshot is at most 12 ``ring_clk`` cycles old when read, except after a ring
reset (see Resets).

``CONTROL`` lives in the ring domain and is copied to the core by a repeating
handshake. A write reaches dispatch and both ``tready`` outputs at most 12
``ring_clk`` cycles after the data word is taken. Pages dispatched before that
use the old value; a page already dispatched keeps its lane whatever the new
mask says, and a disabled engine finishes every page already dispatched.
Because a page may be dispatched before its beats arrive, an idle engine
already holds one dispatched page for each enabled lane, so a new mask decides
the lane of the fifth page after an idle period at the earliest.

Resets
------

A core reset (``rst_n`` low) stops both streams at once (``src_tready`` and
``cmp_tready`` low), drops every page in flight and every result not yet
sent, clears ``res_valid``, the counters and the lanes, and keeps
``CONTROL``. After the reset the core's copy of ``CONTROL`` reads engine
disabled until the first copy from the ring domain lands, so both ``tready``
stay low until then and the first page already sees the kept lane mask. That
copy reaches dispatch and both ``tready`` outputs at most 12 ``ring_clk``
cycles plus 4 ``clk`` cycles after the later of the releases of ``rst_n`` and
``ring_rst_n``, with ``ring_clk`` running. A core reset restarts the pairing
of the two streams: the first source page and the first compressed page after
the release are paired. Both senders must be reset or flushed with the core
and resume at the first beat of a page.
A sender that carries on with a page it had begun leaves the two streams
mispaired, and every later page fails, until the next core reset.

A ring reset (``ring_rst_n`` low) restores ``CONTROL`` to its reset value,
drops every ring word that arrives while it is asserted (``ring_out_valid``
low), and leaves pages in flight and the counters alone. After its release the
node drops words until the next word with the first flag, so a data word is
never taken as a command. The core keeps its copy of ``CONTROL`` until the
copy of the restored value lands, which reaches dispatch and both ``tready``
outputs at most 12 ``ring_clk`` cycles plus 4 ``clk`` cycles after the
release.

A ring reset can cut a request in two. When it is asserted after a node has
forwarded a command word and before the data word, the command goes on down
the ring without its data. A word with the first flag always starts a new
request, and a node that holds a command without its data word drops it (see
Register ring), so the request is lost as a whole and no register is written
with a command word. The ring master must repeat a request whose answer does
not come back.

The counter mirrors are cleared by the core reset, which reaches the
``ring_clk`` domain through a reset synchronizer of its own, and not by the
ring reset. A counter read in the first cycle after a ring reset therefore
returns the count of the last snapshot taken before the reset. Snapshots
resume within 12 ``ring_clk`` cycles of the release.

When resets meet
----------------

- A ring write to ``CONTROL`` and a dispatch in the same cycle: dispatch uses
  the core's copy as it was before that cycle's update.
- A counter increment and a snapshot in the same cycle: the snapshot holds the
  value before the increment.
- A lane that finishes in the cycle the top aborts it: the framing code is
  reported, and the lane returns to idle either way. The lane reports that
  page once, and it is free for the next page only after its report has
  reached the page's entry and the abort has reached the lane, so a late
  abort never meets the next page.
- A queue entry written while the head entry is sent: the entries are separate,
  and a result word is sent no earlier than the cycle after its entry is
  complete.
- A core reset in the cycle a result word is taken: the word counts as taken,
  and the counters are cleared.
- A ring reset during a copy of ``CONTROL`` to the core: for that one copy the
  core may take each bit from either the old or the restored value, so a lane
  enabled in either may take a page. The next copy lands the restored value.
- A core reset during a snapshot: for that one snapshot a mirror may take each
  counter bit from either the old count or zero. The next snapshot is exact.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - chain inputs: 0 to 3 the top (3 is the ``ring_clk`` chain), 4 to 19
       the lanes, four each from lane 0
   * - ``scan_out[19:0]``
     - out
     - chain outputs, in the same order; 0 in the RTL

Lane partition
--------------

``cve_lane`` verifies one page at a time. Its parameter ``MATCH_BYTES`` (4 or
8, default 8) sets the bytes compared per cycle. Every input is registered
inside the lane and every output comes from a register. Every signal from the
top to a lane passes the same number of registers, so the lane sees them in the
order that the top sent them.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the synchronized core reset registered at the top;
       inputs are taken from the first ``clk`` edge at which ``rst_n`` is high
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan, as at the top
   * - ``src_valid``
     - in
     - source beat
   * - ``src_first``
     - in
     - first beat of a page
   * - ``src_data[127:0]``
     - in
     - 16 source bytes, as on ``src_tdata``
   * - ``cmp_valid``
     - in
     - compressed transfer
   * - ``cmp_first``
     - in
     - first transfer of a page
   * - ``cmp_last``
     - in
     - last transfer of a page
   * - ``cmp_count[3:0]``
     - in
     - bytes in the transfer minus one (15 except on the last)
   * - ``cmp_data[127:0]``
     - in
     - 16 compressed bytes, page bytes 16k to 16k + 15 of transfer *k*
   * - ``abort``
     - in
     - stop the page in progress
   * - ``cmp_credit``
     - out
     - one pulse for each compressed transfer that the lane has consumed
   * - ``res_valid``
     - out
     - one-cycle pulse with the page's outcome
   * - ``res_code[7:0]``
     - out
     - error code, 0 on a pass
   * - ``res_offset[12:0]``
     - out
     - offset, as in the result word

The top dispatches a page to an idle lane. It then sends the page's 256 source
beats, the first with ``src_first``, and the page's compressed transfers, the
first with ``cmp_first`` and the last with ``cmp_last``. The first compressed
transfer is never sent before the first source beat. The lane takes every
source beat in the cycle it arrives. The lane holds four compressed transfers,
and the top sends a transfer only while it has a credit; it starts a page with
four credits. The lane starts when its first compressed transfer arrives, and
reports exactly one ``res_valid`` for every page, then returns to idle.

A lane is busy from the first beat of a page that it takes, on either
stream, until its ``res_valid``. It reports no result before it has taken all
256 source beats of the page, so a late first source beat never starts a
phantom page. ``abort`` makes a busy lane drop its page and report
``res_valid`` with code 0 and offset 0, unless the lane samples ``abort`` at
one of the two ``clk`` edges before the edge at which its ``res_valid`` rises;
then it reports the page's own result. An idle lane ignores ``abort``, so the
top sends ``abort`` only after it has sent the page's first source beat or
first compressed transfer (an abort in the same cycle as that beat counts), and
holds a framing fault found earlier until then. While idle, the lane drops source beats
without ``src_first`` and compressed transfers without ``cmp_first``, so the
tail of an aborted or finished page is lost harmlessly. After its ``res_valid``
the lane sends no ``cmp_credit`` until it has consumed a transfer of its next
page, and the top starts every page with four credits again.
The top sends no beat of a new page to a lane before the ``res_valid`` of its
previous page has arrived, nor before an ``abort`` that it sent for the
previous page has reached the lane. An abort that reaches an idle lane is
ignored, so a lane that finished just before its abort arrived still reports
its page exactly once.
