Memory plan
===========

A lookup reads the direct table once, then walks a leaf-pushed trie with a
stride of 4 bits, one entry per level, and for long IPv6 prefixes ends with
one read of the external SRAM. The tables are built by the model
(``model/``), which is also the line-card driver's table builder.

Key layout
----------

The engine holds every key in a 128-bit field. An IPv4 key sits in bits
127:96 with zeros below, so both families take their nibbles from the top.
The lookup keeps a depth, the number of key bits already consumed. The nibble
at depth ``d`` is key bits ``127-d`` down to ``124-d``.

Direct table
------------

The direct table holds 65,536 entries of 18 bits, indexed by IPv4 key bits
31:16. Every entry has even parity, so the XOR of all its bits is zero, and an
all-zero entry is a valid "no route" entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17
     - Valid. Zero means no route.
   * - 16:13
     - Stage of the referenced entry (0 to 11)
   * - 12:1
     - Address of the referenced entry
   * - 0
     - Parity

The referenced entry is visited at depth 16. Routes of /16 and shorter end in
a leaf that many direct entries share.

Stage entries
-------------

Each of the 12 stages holds 4,096 entries of 36 bits. Every entry has even
parity over its 36 bits, and an all-zero entry is an invalid leaf.

.. list-table:: Pointer
   :header-rows: 1

   * - Bits
     - Field
   * - 35
     - 1
   * - 34
     - Format: 0 runs, 1 bitmap
   * - 33
     - Inherit
   * - 32:17
     - Bitmap, bit ``n`` for nibble value ``n``
   * - 16:13
     - Child stage
   * - 12:1
     - Child base address
   * - 0
     - Parity

.. list-table:: Leaf
   :header-rows: 1

   * - Bits
     - Field
   * - 35:34
     - ``00``
   * - 33
     - Valid. Zero means no route.
   * - 32:17
     - Next-hop index
   * - 16:9
     - Prefix length
   * - 8:6
     - ECMP group size, zero in this release
   * - 5
     - Guard enable
   * - 4:1
     - Guard nibble
   * - 0
     - Parity

.. list-table:: SRAM tail
   :header-rows: 1

   * - Bits
     - Field
   * - 35:34
     - ``01``
   * - 33:15
     - SRAM base address
   * - 14:11
     - Tail stride S minus 1
   * - 10:1
     - Zero
   * - 0
     - Parity

Walking the trie
----------------

A lookup carries a default leaf, which starts as "no route" for IPv4 and as
the IPv6 default leaf (root register 1) for IPv6. Each visit reads an entry
``E`` at address ``a`` of one stage, together with the entry at ``a-1``. The
two come from the even and odd banks of the stage in one cycle.

* A pointer with inherit clear replaces the carried default by the entry at
  ``a-1``, which must be a leaf. With inherit set the carried default is kept.
  The pointer's child chunk is then indexed by the nibble ``n`` at the current
  depth.

  * Runs format: the bitmap marks the first nibble of each run, and bit 0 is
    always set. The child entry is at ``base + popcount(bitmap[n:0]) - 1``.
  * Bitmap format: the bitmap marks nibbles whose value differs from the
    default. A marked nibble reads ``base + popcount(bitmap[n-1:0])``. An
    unmarked nibble ends the lookup with the carried default.

  The child is visited at depth ``d+4`` in the child stage.
* A leaf ends the lookup. With guard enable set, the leaf applies only when
  the nibble at the current depth equals the guard nibble, and otherwise the
  carried default applies. A guard saves the one-entry chunk that a lone
  route one level deeper would need.
* An SRAM tail is legal only for IPv6 at depth 64. The lookup reads SRAM word
  ``base + key[63:64-S]``.

The final leaf gives the status: match when it is valid, no route when it is
not. Each of the following gives the error status:

* a parity error in any entry read, including the entry at ``a-1`` when it is
  used,
* a pointer with inherit clear at address 0, or whose entry at ``a-1`` is not
  a leaf with guard enable clear,
* a runs-format pointer with bitmap bit 0 clear,
* a child stage from 12 to 15, or a direct entry that names one,
* a pointer at depth 32 (IPv4) or 64 (IPv6), or a guard at those depths,
* a tail anywhere but at IPv6 depth 64, or a tail with bits 10:1 not zero,
* an IPv6 default leaf (root register 1) that is not a leaf,
* a lookup still walking at the end of its last pass.

Child addresses wrap at 12 bits and SRAM word addresses at 19 bits. A visit
to a stage at or below the one visited before starts a new pass.

The builder may use a guard, an unmarked bitmap nibble or an inherit-set
pointer only where the leaf pushed to that position equals the default that
the lookup carries there. Otherwise the child takes its default from ``a-1``
or is written in runs format. An entry at ``a-1`` that serves as a default
belongs to the chunk whose pointer uses it, and is freed with that chunk.

The IPv6 root pointer (root register 0) is taken as a pointer read at depth 0
with inherit set, so the root chunk is indexed by key bits 127:124.

Stage order and passes
~~~~~~~~~~~~~~~~~~~~~~

A lane passes stages 0 to 11 in order, and a visit to stage ``s`` reads only
when the lookup's next entry lies in stage ``s``. The child of an entry in
stage ``s`` therefore lies in a later stage within the same pass. IPv4 makes
one pass, so an IPv4 chain of at most five visits (the referenced entry and
four levels) must climb strictly through the stages. An IPv6 lookup makes two
passes, 24 visits in all, and may wrap once from a later stage to the same or
an earlier one, which starts its second pass. A chunk has one parent, so the
pass in which it is visited is fixed by the builder.

SRAM words
----------

An SRAM tail is an array of 2^S leaves, S from 1 to 16, indexed by the S key
bits that follow the first 64. Each SRAM word is 36 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35
     - Overall parity of bits 34:0
   * - 34:29
     - Hamming check bits c5 to c0
   * - 28
     - Valid
   * - 27:12
     - Next-hop index
   * - 11:4
     - Prefix length
   * - 3:1
     - ECMP group size
   * - 0
     - Zero

Data bit ``i`` (0 to 28) takes the ``i``-th Hamming position from 3 upwards
that is not a power of two (3, 5, 6, 7, 9 and so on). Check bit ``cj`` is the
XOR of the data bits whose position has bit ``j`` set. A syndrome of 1 to 35
with odd overall parity names the bit in error, and a zero syndrome with odd
overall parity names bit 35. Both are single-bit errors and are corrected.
Any other nonzero syndrome is uncorrectable and gives the error status.

Longest IPv6 prefix
~~~~~~~~~~~~~~~~~~~

The longest supported IPv6 prefix is /80. The trie resolves the first 64 bits
on chip, and one 36-bit SRAM read can hold one leaf of 28 bits, so the read
can only be selected by key bits, never check them. A tail of 2^16 words
selects on 16 bits, which gives 64 + 16 = 80. Resolving /81 to /128 would
need a second SRAM read per lookup, and the SRAM budget allows one. The
builder rejects a longer prefix with an error and leaves the tables untouched.

Scrubber
--------

The scrubber runs while ``CONTROL`` bit 0 is set. A pass reads the 65,536
direct-table entries, the 4,096 entries of each of the 12 stages and the two
root registers (114,690 on-chip reads in that order), and SRAM words 0 to
``SCRUB_SRAM_WORDS`` minus 1. The on-chip sweep (``kp_scrub``) offers one
``OP_SCRUB`` slot per engine cycle to the scheduler, which issues it only in
a lane that no second pass, table write or key takes, so the lookup rate
never drops. The SRAM sweep (``kp_sram_scrub``) runs in the SRAM clock
domain, and the SRAM controller issues its reads only in cycles that no
lookup read, table write or write-back needs. It has one read, correction
and write-back sequence open at a time.

The two sweeps run side by side and wrap on their own.
``CNT_SCRUB_PASSES`` advances when both have completed a pass since it last
advanced, so its period is that of the slower sweep. Both sweeps start again
from address 0 after an engine reset and when scrub enable goes from 0 to 1.
An SRAM domain reset restarts the SRAM sweep from word 0 without ending its
pass. With ``SCRUB_SRAM_WORDS`` at 0 the SRAM sweep completes at once.

Scrub slots count in their generation like lookups, so a fence waits for the
scrub reads issued before it. A scrub read that finds an error acts as
follows.

.. list-table::
   :header-rows: 1

   * - Error
     - Action
   * - On-chip parity error
     - Logged with kind 2, the table and the entry address. The entry is
       left as it is.
   * - SRAM single-bit error
     - The corrected word is written back and the error is logged with kind
       1.
   * - SRAM double-bit error
     - Logged with kind 2. The word is not rewritten.

A host write to the SRAM word that is issued after the scrub read and before
the write-back cancels the write-back, because the host data is newer. The
error is still logged and counted. A host write issued before the scrub
read is seen by that read.

Capacity
--------

Each stage keeps a rebuild reserve of 64 entries, and the SRAM a reserve of
65,536 words, so that the largest copy-on-write rebuild that an update makes
always finds room before its fence frees the old copy. A new route may not
use the reserve, and a delete or a next-hop change may. The largest rebuild
that the update storms of the model's unit tests needed in one stage was 49
entries, and the largest SRAM rebuild was one 65,536-word tail.

Placement
~~~~~~~~~

A load places the chunks from the top down, and each chunk looks ahead over
the chunks below it. The builder prices every entry at the current fill of
its stage and puts the chunk in the legal slot that gives the lowest total
for the chunk and all its descendants. A child may take any of the 12 slots
that follow its parent's slot, counting the slots of an IPv6 lookup as
stages 0 to 11 of the first pass and then of the second. This covers both a
climb within a pass and the wrap into the second pass. An update copies a
chunk into the slot of the chunk it replaces where it can.

Only a first visit can be placed in stage 0, that is the referenced entry of
an IPv4 /16, a leaf shared by direct entries, the IPv6 root chunk or the
first chunk of an IPv6 second pass. Stage 1 holds only first and second
visits. Stages 0 and 1 therefore hold less than the others with any
placement, and stages 2 to 11 fill together. For the campus pair, 432 of the
460 IPv6 entries at depth 52 sit in stage 0 of the second pass, and every
IPv4 entry at depth 20 sits in stage 1.

The model's capacity report (``kpmodel capacity``) gives the entries used
for each reference pair, loaded together.

.. list-table::
   :header-rows: 1

   * - Pair
     - Stage entries used
     - Stage 0
     - Stage 1
     - Stages 2 to 11
     - SRAM words
   * - Sparse (16,384 IPv4 /24s, 8,192 IPv6 /64s)
     - 37,559 of 49,152
     - 1,537
     - 3,275
     - 3,270 to 3,280
     - 0
   * - Campus (17,069 IPv4, 8,192 IPv6)
     - 38,323 of 49,152
     - 536
     - 1,760
     - 3,600 to 3,606
     - 168,274

Margin
~~~~~~

You can find the margin with ``make capacity-growth``. It scales every count
of the generator for both pairs (IPv4 regions and routes, IPv6 sites and
routes) in steps of 0.05 from 1.00 until the builder refuses the pair, then
narrows the step to 0.01. Scale 1.00 gives exactly the committed tables. The
grown tables and the result (``growth.md``) are written to
``build/verif/growth/``.

.. list-table::
   :header-rows: 1

   * - Pair
     - Largest scale loaded
     - IPv4 longer than /16
     - IPv6
     - Stage entries used
     - Refused at
   * - Sparse
     - 1.22
     - 19,984
     - 9,984
     - 45,735
     - 1.23
   * - Campus
     - 1.11
     - 18,870
     - 9,093
     - 42,646
     - 1.12

The memory plan guarantees 16,384 IPv4 prefixes longer than /16 together
with 8,192 IPv6 prefixes for tables shaped like the reference pairs, with a
margin of 11%. The campus pair sets the margin. It is refused when stages 2
to 11 are full together (each within 14 entries of its limit of 4,032 outside
the reserve), while stage 0 holds 629 entries and stage 1 holds 1,974. The
SRAM does not limit either pair, because the generator grows the /64 routes
and not the tails, which stay at 168,274 words.

The guarantee depends on the shape of the table. A table of 16,384 lone /32
routes, each in its own /16, needs four entries per route (65,536 in all)
and is refused. Stage 0 could be built from fewer blocks and the blocks given
to stages 2 to 11, which the block split can still take up.
