Protocol models
===============

Two Murphi models check the rules of :doc:`interface` and :doc:`units`
before and beside the RTL. ``model/credit_loop.m`` follows the M2S credit
loop message by message, with the host, the link, the core and the memory
controller. ``model/header_write.m`` follows the two-bank header write edge by
edge, with the staging FIFO, the banks, the write-bit FIFOs, the line buffer
and the pick register. Both are checked by ``rumur`` at the smallest size at
which requests of two LDs collide.

Running the models
------------------

Run ``make model`` from the top of the repository. It calls
``model/model.mk``, which runs ``model/run_model.sh`` once for each run in
the results table below. For each run the script writes a copy of the model
with the run's constants, generates the checker with ``rumur``, compiles it
with ``cc -std=c11 -O2 -mcx16`` and runs it pinned to two CPUs. Everything
goes to ``build/murphi/`` (``NAME.m``, ``NAME.c``, the checker and
``NAME.log``). Each run prints one result line::

    model credit_loop: PASS, 339050 states, 2488945 rules, 9 s
    model header_write_emptier: counterexample found as expected ("bank share overflow"), 857312 states, 3627136 rules, 35 s

A run of the design rules passes only when the checker ends with ``No error
found``. A run with a rule taken out passes only when the checker fails on
the named property. A run fails when ``rumur`` or ``cc`` fails, when no state
count is printed, or when it passes 300 s. ``make model`` runs them all and
fails if any run failed. You can move the runs to other CPUs with
``MODEL_CPUS`` (default ``12,13``).

The runs are not part of CI.

Credit loop model
-----------------

The host holds header and data credits and spends them on requests (Req) and
writes (RwD) to either LD, in any order, and on headers with an LD-ID that is
out of range. Messages and returned credits are in flight on the link for
any time. The unpacker decodes a message, which then enters the staging
FIFO and claims its header entry, and for a write its line. It moves on to
its bank, is picked and read, which frees its entry and line, and waits in
the ``mc_req_`` output queue until the controller takes it. The controller
answers each request in any order, and the response merger sends the
responses to the host. The credit pool returns credits at any time while the
core is active, under the rule in :doc:`interface` ("Credits") with its
staging FIFO term.

Around this loop, ``link_up`` can fall or rise at any time, and ``rst_n`` can
pulse alone at any time. A fall zeroes the host's counters and the owed
counts, and drops everything on the wire. A core reset clears the core but
not the host, the link or the controller. The core is quiet after either
event and leaves the quiet state under the rule of "Link state". Every
request that the core holds or has issued when ``link_up`` falls is marked
old, and so is every request picked while the core is quiet.

.. list-table:: Credit loop model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - LDs
     - 2
     - 4
   * - Header entries per LD
     - 3
     - 64
   * - Lines per LD
     - 2
     - 32
   * - Staging FIFO
     - 2
     - 32
   * - ``mc_req_`` output queue
     - 2
     - 5
   * - Requests held by the controller
     - 2
     - any
   * - Responses queued in the merger
     - 2
     - 128 NDR, 4 DRS
   * - Responses on the link
     - 2
     - any

The staging FIFO is smaller than one LD's share, so the staging term of the
credit rule binds whenever headers of both LDs wait in it.

.. list-table:: Credit loop properties
   :header-rows: 1

   * - Property
     - Kind
     - Fails when
   * - ``header credits granted twice``
     - invariant
     - header credits held by the host or on the wire, plus messages not yet
       in the staging FIFO, exceed the smallest free header count or the free
       staging entries
   * - ``data credits granted twice``
     - invariant
     - the same for data credits and free lines
   * - ``staging FIFO overflow``
     - assertion
     - a header enters a full staging FIFO
   * - ``header share overflow``, ``line share overflow``
     - assertion
     - a message claims an entry or line of an LD that has none free
   * - ``old response reached restarted host``
     - assertion
     - the host takes a response to an old request
   * - ``host can send a write``
     - liveness
     - a state is reached from which the host can never again hold a header
       and a data credit with the core active

Header write model
------------------

Each firing of the rule ``clock edge`` is one core clock edge. Before it, the
rule ``header arrives`` can add up to four headers, which reach the staging
FIFO at that edge in slot order. Each header has an LD and a write bit, and
the headers of one edge may spend every credit that the rule of
:doc:`interface` allows at the start of the cycle. This is the host at zero
loop delay, which can produce every arrival pattern that a slower host can.

At each edge, in this order, the model:

#. Makes visible the entries written at the previous edge.
#. Writes the oldest staged header to the bank that its LD's alternation
   names, at entry ``index / 2``, and the second oldest too if it names the
   other bank.
#. Frees the entry of the header in the pick register, and for a write its
   line (the macro read).
#. Loads the pick register with the next header of the LD that the
   scheduler picks, which must be visible, and pops that LD's write-bit FIFO.
#. Pushes the arriving headers into the staging FIFO and the write-bit
   FIFOs, and claims the line of each write.

The scheduler may pick any LD whose next header is visible, or none. The
``mc_req_`` output queue is not modelled, because skipping a pick at any edge
covers every stall that a full queue can cause. After each edge the model
renumbers each LD's headers so that its read index is 0 or 1, moving indices
down by two and entries by one. This keeps the state count small and changes
no behaviour.

.. list-table:: Header write model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - LDs
     - 2
     - 4
   * - Entries per LD in each bank
     - 2
     - 32
   * - Lines per LD
     - 2
     - 32
   * - Staging FIFO
     - 4
     - 32
   * - Headers into the staging FIFO per edge
     - 4
     - 4
   * - Bank writes per edge
     - 2
     - 2

.. list-table:: Header write properties
   :header-rows: 1

   * - Property
     - Kind
     - Fails when
   * - ``bank share overflow``
     - assertion
     - a header is written to an entry that is still in use, including an
       entry read at the same edge
   * - ``two writes to one bank``
     - assertion
     - one bank is written twice at one edge
   * - ``staging FIFO overflow``, ``write-bit FIFO overflow``, ``line share overflow``
     - assertion
     - a push finds the structure full
   * - ``LD order broken``
     - assertion
     - a pick reads a header other than the LD's next one in slot order
   * - ``write bit out of step``, ``line out of step``
     - assertion
     - the write bit popped at a pick differs from the header's, or a write
       reads a line other than its own
   * - ``every queue drains``
     - liveness
     - a state is reached from which the staging FIFO, the banks and the
       lines can never all be empty again

The constant ``EMPTIER_BANK`` replaces the alternation by the earlier rule,
under which a header goes to its LD's emptier bank (either when the two are
equal), two headers of one LD at one edge split, and a per-LD order FIFO
holds each header's bank for the read side.

Results
-------

These are the results of ``make model`` with rumur v2025.02.02. The times
are those of the checker alone, without generation and compilation, and the
whole target took 92 s. Runs of the design rules use two checker threads.
Runs with a rule taken out use one thread, so that the trace is the
shortest.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Run
     - Constants
     - Expected
     - States
     - Time
     - Verdict
   * - ``credit_loop``
     - as in the file
     - pass
     - 339,050
     - 9 s
     - no error found
   * - ``credit_loop_steady``
     - ``LINK_EVENTS=false``
     - pass
     - 322,706
     - 7 s
     - no error found
   * - ``header_write``
     - as in the file
     - pass
     - 291,266
     - 21 s
     - no error found
   * - ``credit_loop_decode_count``
     - ``COUNT_UNTIL_STAGED=false``
     - ``header credits granted twice``
     - 54
     - 0 s
     - fails as expected
   * - ``credit_loop_no_staging_term``
     - ``STAGING_TERM=false``
     - ``staging FIFO overflow``
     - 1,775
     - 0 s
     - fails as expected
   * - ``credit_loop_reset_grant``
     - ``RESET_WAITS_FOR_LINK=false``
     - ``header credits granted twice``
     - 39
     - 0 s
     - fails as expected
   * - ``credit_loop_no_idle``
     - ``QUIET_WAITS_FOR_IDLE=false``
     - ``old response reached restarted host``
     - 2,536
     - 0 s
     - fails as expected
   * - ``header_write_emptier``
     - ``EMPTIER_BANK=true``
     - ``bank share overflow``
     - 857,312
     - 35 s
     - fails as expected

The ``credit_loop_steady`` run keeps the link up after its first rise and
never pulses ``rst_n``. Its liveness result therefore shows that the host
regains credits by draining alone, without a link cycle.

Every other check was seen to fail once on a copy of a model with one rule
changed by hand. These copies were run from ``build/murphi/mutants/`` and are
not part of ``make model``.

.. list-table:: Checks seen to fail on edited copies
   :header-rows: 1

   * - Model
     - Edit
     - Failure
   * - ``credit_loop``
     - each return grants one data credit too many
     - ``data credits granted twice``
   * - ``credit_loop``
     - per-LD header term dropped, staging FIFO of 6
     - ``header share overflow``
   * - ``credit_loop``
     - per-LD line term dropped
     - ``line share overflow``
   * - ``credit_loop`` with ``LINK_EVENTS=false``
     - LD 1 never picked
     - deadlock, and with deadlock detection off ``host can send a write``
   * - ``header_write``
     - staging term two entries too large
     - ``staging FIFO overflow``
   * - ``header_write``
     - per-LD header term one entry too large
     - ``write-bit FIFO overflow``
   * - ``header_write``
     - per-LD line term one line too large
     - ``line share overflow``
   * - ``header_write``
     - each line tagged with the next header's index
     - ``line out of step``
   * - ``header_write``
     - read side starts in bank 1
     - ``LD order broken``
   * - ``header_write``
     - write bit of an LD's second queued header forced to 1
     - ``write bit out of step``
   * - ``header_write``
     - two headers written at every edge, even to one bank
     - ``two writes to one bank``
   * - ``header_write``
     - LD 1 never eligible
     - ``every queue drains``

A staging term one entry too large did not fail. The staging FIFO writes at
least one header at every edge and takes at most four, so the credit rule
keeps a margin of one entry there.

No run of the design rules found a fault in :doc:`interface` or
:doc:`units`.

Decisions
---------

The models rest on these readings where the documents leave a choice open.

* A message counts as in flight through the unpacker until its header has
  entered the staging FIFO and, for a write, its line is counted as in use.
  If the credit pool stops counting a message at decode, the credits that
  this frees are granted twice for that cycle (the
  ``credit_loop_decode_count`` counterexample). The RTL must therefore keep
  the owed count until the entry and line are allocated.
* Credits returned in an outbound flit count as held by the host from the
  flit header that carries them.
* When ``link_up`` falls, the link layer drops every flit on the wire in
  both directions, and nothing sent before the fall arrives after the next
  rise.
* Messages that the unpacker has decoded when ``link_up`` falls still enter
  the staging FIFO and are issued to the controller as old requests.
* After ``rst_n`` alone, traffic stops until ``link_up`` has been low and
  high again. The model lets the link fall at any time, so the liveness
  result of ``credit_loop`` relies on the link layer doing so after a core
  reset.
* A line counts as in use from the edge at which its header enters the
  staging FIFO, one edge before the line write. This is the stricter
  reading.
* A write's line is written no later than its header's bank write, so
  visibility depends on the header alone.

What the models leave out
-------------------------

* Flits, slot codes, beats and timing of the link. Malformed and truncated
  flits are not modelled, so the returned-credit path of those errors is
  checked only through the out-of-range LD-ID case.
* The credit loop delay, the 255 per flit limit on returned credits, and the
  clamp at zero of the owed count under host errors.
* Weighted round robin, weights and in-flight limits. The scheduler may pick
  any eligible LD or none.
* The ``mc_req_`` output queue and its reservations in the header write
  model, and the NDR and DRS split, flit packing and ``link_tx_ready`` in the
  credit loop model.
* The reset synchronizer delays and the AXI domain.
* Data values, addresses and tags.

Counterexamples
---------------

Each trace is the shortest that the checker found. The last line names the
bench test that should cover the case.

**Emptier-bank drift** (``header_write_emptier``, 857,312 states). The
alternation of :doc:`units` replaces this rule.

#. Edge 1: three headers of LD 0 (h0, h1, h2) enter the staging FIFO.
#. Edge 2: h0 goes to bank 0 and h1 to bank 1.
#. Edge 3: the banks hold one header each, and h2 goes to bank 1.
#. Edge 4: the scheduler picks h0. Edge 5: h0 is read and its entry freed.
#. Edge 6: LD 0 holds two of its four entries, so two credits are valid, and
   h3 and h4 enter the staging FIFO. The scheduler picks h1.
#. Edge 7: h3 goes to the emptier bank 0. h4 must split from it and goes to
   bank 1, whose two entries hold h2 and h1, which is read at this edge.
   ``bank share overflow``.

Bench: ``staging``, with an LD that holds an odd number of headers when a
flit brings two more of its headers back to back, with its share nearly
full.

**Credit counted off at decode** (``credit_loop_decode_count``, 54 states).

#. The link rises, the core leaves the quiet state, and the pool grants 2
   header credits (limited by the staging FIFO) and 2 data credits.
#. The host sends a Req to LD 0. The unpacker decodes it and the owed count
   falls to 1, but the header has not yet entered the staging FIFO.
#. The pool grants one more header credit. Host and link now hold 2 header
   credits plus the decoded Req, against 2 free staging entries.
   ``header credits granted twice``.

Bench: ``headers8``, with a credit check in the host model that holds the
credits it has plus the messages in flight to the free counts at every
outbound beat 0.

**Staging FIFO left out of the credit rule** (``credit_loop_no_staging_term``,
1,775 states).

#. The pool grants 3 header credits, the share of one LD.
#. The host sends three Req to LD 0. The first two fill the staging FIFO
   before either is written to its bank. The third overflows it.
   ``staging FIFO overflow``.

Bench: ``headers8``, back-to-back flits of eight headers to one LD with the
banks slowed by a bank conflict.

**Grant on reset release** (``credit_loop_reset_grant``, 39 states).

#. The link rises, the core leaves the quiet state and grants 2 and 2.
#. ``rst_n`` pulses alone while the grant is still on the wire.
#. The core leaves the quiet state without a fall of ``link_up`` and grants
   2 and 2 again. The host can now hold 4 header credits against 2 free
   staging entries. ``header credits granted twice``.

Bench: ``resets``, ``rst_n`` alone mid-traffic with credits in an outbound
flit header, which must see no grant until ``link_up`` has been low and high.

**Quiet exit without** ``mc_idle`` (``credit_loop_no_idle``, 2,536 states).

#. The core grants credits, the host sends a Req to LD 0 and the unpacker
   decodes it.
#. ``link_up`` falls and rises. The Req enters the core, is picked while the
   core is quiet and is taken by the controller as an old request.
#. The core's queues are empty, so it leaves the quiet state while the
   controller still holds the request.
#. The controller answers, and the merger sends the response to the
   restarted host. ``old response reached restarted host``.

Bench: ``link``, a fall and rise of ``link_up`` while the controller model
holds a request and answers it only after the rise, with ``mc_idle`` low
until then.
