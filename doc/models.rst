Protocol models
===============

Two small Murphi models check the protocols that keep draw order before the
RTL of those units is trusted. The scoreboard model holds the draw-order
scoreboard and the messages that reach it. The pipeline model holds the
level-0 and level-1 read-merge-write loop cycle by cycle, with its issue
slots, coarse test, forwarding registers and valid bits. Both are checked
with rumur, which turns a model into a C verifier that visits every
reachable state.

``make model`` builds and runs both (rumur, then ``cc -O2 -mcx16``, two
threads). ``make -C model faults`` runs the seeded faults, and each must
fail with its own assertion. Logs and verifiers go to ``build/model``. A
run passes only on rumur's own verdict, and a cover that is never hit is an
error, so a model that stops reaching a case fails.

Both models are synchronous. One rule firing is one clock edge, and the
rule's parameters are the choices of the surroundings in that cycle: the
word offered at the input, a walker stall, or the block that the walker
issues. Every register that the hardware will not read again is undefined,
so that idle registers do not multiply the states.

Scoreboard model
----------------

``model/scoreboard.m`` holds the scoreboard as the plan specifies it, with
the choices of ``hzc_scoreboard`` where the plan is silent. Each entry keeps
the count of its draw's unfinished primitives. The oldest and youngest
pointers, the number of draws held and the youngest draw's state complete
the scoreboard. Around it are the pin register, the registered
``prim_ready``, the input queue, the walker with its own draw numbering, and
the pipeline from the issue register to the finish. A primitive covers one
or two blocks. A bin word stands for a bin begin or end: it waits for the
pipeline to empty, and an end with a survivor then issues one retest block,
which belongs to no draw.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - design
     - model
   * - draw entries
     - 16
     - 4
   * - ``prim_ready`` held low by the scoreboard from
     - 14 draws held
     - 2 draws held
   * - input queue
     - 9
     - 3
   * - pipeline cycles, issue register to finish
     - 8
     - 3
   * - draw states (func, write)
     - 16
     - 3 (LESS with writes, ALWAYS with writes, LESS test-only)
   * - blocks of a primitive
     - 1 to 256
     - 1 or 2

Four entries is the smallest size at which the plan's margin of three words
leaves room to open a draw, and a 3-deep queue is the smallest that lets
words flow every cycle. A message that the scoreboard does not expect in its
state is an assertion failure:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - message
     - sent when
     - error when
   * - open or join
     - a primitive word moves from the pin register into the queue
     - a draw opens with every entry held, the queue is full, or a count
       passes its bound
   * - finish
     - a primitive's last block leaves the pipeline (never a retest block)
     - no entry is held, the oldest entry's count is zero, or the primitive
       is not of the oldest draw
   * - coarse enable
     - a block is in cycle 0 and its walker draw number equals the oldest
       entry
     - the walker's number differs from the entry that the scoreboard
       opened for the primitive, or an older block of another state with an
       update is still in the pipeline

Besides these, every held entry's count must equal its draw's primitives in
the queue, the walker and the pipeline, and no unfinished primitive may lie
outside the held entries. Deadlock freedom is a liveness property: from
every reachable state the block can drain to one idle entry.

The model leaves out data, resets and the write bubble. A walker stall may
fall in any cycle, which includes every bubble and every wait for a mask
queue place. The pipeline is three cycles long instead of eight. The
scoreboard sees the pipeline only through the finish at its end, so the
length changes how many primitives are in flight but not the order of the
messages. In the design a draw has at most 9 + 1 + 8 = 18 unfinished
primitives (queue, walker, pipeline), which the 5-bit count holds.

``prim_ready`` for the next cycle is raised, as in ``hzc_in_queue``, only
while the scoreboard's hold is low and the queue, counted after the
walker's take and the push of this edge, leaves room for the word taken in
this cycle and the one that may be taken in the next.

Pipeline model
--------------

``model/pipeline.m`` follows the plan's Pipeline, Forwarding and Coarse test
sections cycle by cycle. It holds two blocks, each with one level-0 word and
one level-1 word, the valid bits of both levels, the stage registers of
cycles 1 to 7, the write-hold register, and the scoreboard's coarse rule as
the age of the youngest block of an older draw. A sequential reference
applies the primitives one at a time in issue order. The two blocks are a
symmetric type, so states that differ only by swapping them are counted
once.

In each cycle the walker issues one block or none, and it is refused in a
reserved bubble. Level 1 is read at edge 0 for a block that may use its
coarse result, and level 0 at edge 1 unless the block is coarse-culled.
Cycle 2 forms the match vector against the updating blocks that were read,
and cycle 3 takes the youngest one (or the macro data), tests and merges.
Level 1 is written at edge 6, level 0 at edge 7, and the write-hold register
keeps the word for one cycle. A bin begin, taken when the pipeline is empty,
clears both sets of valid bits. A word behind a clear valid bit holds the
nearest depth, which is the worst case for a read that ignores the bit.

A block stands for its 16 tiles, which all hold one {min, max} pair.
Depths are 0 (near) and 1 (far, also the clear depth), and zmin = zmax. The
walker offers four primitives on either block:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 50

   * - func
     - write
     - depth
     - coverage
     - use
   * - LESS
     - 1
     - near
     - full
     - lowers both bounds, so level 1 can coarse-cull LESS
   * - LESS
     - 0
     - near
     - full
     - test-only reader, a change of draw by the write enable alone
   * - NOTEQUAL
     - 1
     - near
     - partial
     - lowers min
   * - NOTEQUAL
     - 1
     - far
     - partial
     - raises max, so a stale level-1 max is too low for LESS

ALWAYS is left out. It moves data exactly as a NOTEQUAL write does, and
neither function has a coarse rule. With ALWAYS the run took more than
twice as long.

The checks are these:

* every tile test, coarse-culled blocks included, equals the reference's;
* every merged word equals the reference's word after that primitive;
* each level holds the reference's word for every block with no update in
  flight to that level;
* no level-1 or level-0 port is read and written at one edge;
* no block issues in a reserved bubble, and the walker is never refused
  more than six cycles in a row (the pipeline itself never stalls, so this
  bounds every wait);
* a select of a source that holds no word reads an undefined value, which
  rumur reports as an error.

Order is checked through the reference, which takes the blocks in issue
order at the merge. A block that merged onto anything but the youngest
older update fails the data checks. Covers show that a reader meets an
update at every distance from 1 to 5 (each forwarding source), at distance
5 with another block between, and at distance 7 one edge after the write.
They also show a coarse cull, a coarse cull withheld until an older draw
has left, a read between a block's first level-1 and level-0 writes of a
bin, and six refusals in a row.

The model leaves out the 16 tiles and partial touched masks of a block, the
level-1 reduction, the greater-type functions, EQUAL and NEVER, retest
blocks, blocks outside a bin, ``CULL_EN`` clear, the mask unit, bin ends
and the ``LANES = 8`` schedule.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 38

   * - model
     - states
     - rules fired
     - time
     - result
   * - scoreboard
     - 484,533
     - 8,721,594
     - 103 s
     - no error, liveness proved, 7 of 7 covers hit
   * - pipeline
     - 5,458,279
     - 18,263,927
     - 143 s
     - no error, 11 of 11 covers hit

Times are with two threads on the project machine, the scoreboard's
including its liveness check. A state takes 159 bits in the scoreboard
model and 243 bits in the pipeline model.

Seeded faults
-------------

Each fault is a constant in its model that ``make -C model faults`` sets
with sed. The faults run on one thread, so the search is breadth first and
each trace is a shortest one. Every counterexample is kept as a bench case
in ``tests/cases``, with near mapped to 0x4000 and far to 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 10 16

   * - model
     - fault
     - caught by
     - states
     - bench case
   * - scoreboard
     - coarse result used without the oldest-draw condition
     - coarse result used while an older draw has an update in flight
     - 21,797
     - ``model_draw_change.txt``
   * - scoreboard
     - ``prim_ready`` held low from 3 of 4 draws (15 of 16 in the design)
     - draw opened with every entry held
     - 194,811
     - ``model_entry_limit.txt``
   * - pipeline
     - no write-hold register
     - tile test differs from the sequential reference
     - 637,726
     - ``model_write_hold.txt``
   * - pipeline
     - coarse result used without the oldest-draw condition
     - tile test differs from the sequential reference
     - 1,243,347
     - ``model_draw_change.txt``
   * - pipeline
     - NOTEQUAL coarse-culled on level 1
     - tile test differs from the sequential reference
     - 12,911
     - ``model_notequal.txt``

Without the write-hold register, a LESS write on a block is followed by
five test-only readers of the same block. The reader at distance 5 reads
level 0 one edge before the write, finds the clear depth and passes where
the reference culls. This is review case R2.

Without the oldest-draw condition, a LESS write sets a block to near, and
after four readers a NOTEQUAL write raises its max to far. The next LESS
reader, issued after the bubble, reads level 1 at edge 7. It finds the
first write's near bound, because the NOTEQUAL write lands in level 1 only
at edge 11, and it is culled although it passes in draw order. The
scoreboard model fails on the same order without data: a LESS-write draw,
an ALWAYS-write draw, and a LESS draw that uses its coarse result while the
ALWAYS update is in flight.

With NOTEQUAL coarse-culled, two NOTEQUAL writes of one draw hit a block in
consecutive cycles. The second reads level 1 before the first has written
it, finds {far, far} equal to its own depth and is culled, although the
block already holds {near, far}. This is review case S1, and the
oldest-draw condition does not help because both primitives are of one
draw.

With ``prim_ready`` held low only from 3 of 4 draws, ready is still raised
while 2 draws are held. One new draw then sits in the pin register and two
more can be taken before ready falls, and the last of the three opens a
draw with every entry held. The plan's threshold of 14 of 16 is
therefore the highest that is safe. The bench case scales the order up to
16 entries with a long primitive that fills the input queue.

Findings and decisions
----------------------

The models pass with the plan's rules, and the seeded faults show that the
write-hold register, the oldest-draw condition, the NOTEQUAL rule and the
three-word margin of ``prim_ready`` are each needed. Distance 6 never
occurs, and a reader at distance 7 gets the new word from the macro one
edge after the write. With one bubble per updating block, neither macro
port is used twice at one edge. The following points need a change of text
elsewhere or were decided here.

1. The youngest entry stays held with a zero count, so the scoreboard holds
   at least one draw from the first primitive until a core reset. The draws
   held field of ``STATUS`` therefore reads 1, not 0, on an idle block once a
   primitive has been taken. The interface document should say so.
2. The plan's draw-ordering example has P2 read level 1 and ignore the
   result. Under the plan's own read rule, and in the RTL, a block whose draw
   is not the oldest makes no level-1 read at all. Only the example's text
   is affected.
3. The ``prim_ready`` rule in the interface document ("while the scoreboard
   cannot take one more draw") is met by the plan's exact rule of 14 or more
   draws held. The model confirms that threshold, so the interface document
   can state it.
4. The plan is silent on how a finish names its draw. We follow
   ``hzc_scoreboard``: a finish carries no entry number and always counts
   down the oldest entry, and the model checks in every state that the
   finishing primitive is of the oldest draw and that its count is nonzero.
   We also follow the RTL in closing an empty youngest entry in the cycle
   in which the next draw opens, and in letting the walker number the draws
   itself. The model checks that both numberings agree on every block.
5. The coarse enable is taken in cycle 0 against the oldest entry, so an
   older draw whose last block is in cycle 7 still withholds it. Level 1
   already holds that block's write at edge 6, so one cycle earlier would be
   safe too. We keep the plan's timing.
6. The pipeline model drops the write-hold register's word unless a reader
   at distance 5 will select it in the next cycle. The hardware keeps it,
   but nothing else reads it, and the states fall by about a tenth.
