Protocol models
===============

The invalidation protocol is checked in two Murphi models before the walker, the fill path and the SYNC tracker are written in RTL. The message model follows commands from the command link through the root's queues, the credited tree and a slice's message FIFO to the walker and back to the SYNC completion, together with the lookups, misses and fills of that slice. The pipeline model runs one slice cycle by cycle with its arbiter, one set of the arrays, the lookup pipeline, the walker and the fill path. Both are checked with rumur at the smallest sizes at which requests collide.

Running the models
------------------

You run both models with ``make model``, which calls ``make -C formal`` and needs rumur from the Debian package of that name. Rumur writes a C verifier for each run into ``build/model/``, which is compiled with ``cc -O2 -mcx16`` and run with four threads. Each run prints its result, its state count and its time, and it fails when it finds an error or when it has no result after 300 s. The full log of a run is ``build/model/RUN.log``.

``make -C formal faults`` runs the models again with each known fault switched on (the ``FAULT_`` constants at the top of each model) and fails unless every fault is reported for the expected reason. It takes about 12 minutes. The liveness run of the drain-count fault has a 1-entry response buffer, because rumur reports a liveness failure only after the whole search, and at the data run's size that takes longer than the time limit.

Every run sets its sizes by rewriting constants at the top of the model, so you can repeat a run at other sizes by editing the settings in ``formal/Makefile``.

Message model
-------------

``formal/messages.m`` holds the root, the tree stations and the slices.

* The command engine sends invalidations and SYNCs. It changes the page table entry before it sends an invalidation.
* The root puts each command into every slice's queue when all of them have room, sends one message at a time to a slice that has a credit, and keeps the outstanding SYNCs in order, each with one acknowledge bit per slice.
* A tree station carries one message to each slice. The message FIFO of each slice is as deep as its credits, and a credit returns when the walker takes a message.
* Slice 0 has the data path of one set of two ways and one page: the generation, lookups that hit or miss, the response held by the port, the table walker and a fill buffer of one entry with its array-write cycle, the discard count, the fill hold and the discard window after ``rst_n``.
* ``rst_n`` empties root, stations and slices in one step. A walk in the table walker survives it.

Two runs cover the model.

.. list-table::
   :header-rows: 1

   * - run
     - slices
     - queue depth, credits
     - data path
     - generation
     - SYNCs outstanding
   * - ``messages_order``
     - 3, all with queues and walkers
     - 2, 2
     - none
     - 1 bit
     - 2
   * - ``messages_data``
     - 2, slice 1 acknowledges each SYNC at any time after it is sent
     - 2, 2
     - slice 0
     - 1 bit
     - 2

The data property follows one page table value, chosen when a walk reads it. The value is fresh when read, superseded once the command engine has changed its entry and sent an invalidation, covered once a SYNC has been sent after that, and stale once that SYNC has completed. Because the marks do not change what the design does, following one arbitrary value covers them all.

The properties are:

* Data. No stale value is valid in the set or held by the port as a hit.
* Order. Each slice acknowledges SYNCs oldest first. The SYNC tracker completes only its oldest SYNC, so completions leave in command order.
* Ownership. Every slice's credits, station and FIFO entries add up to the credit count. A credit beyond the initial count, a FIFO overflow and an acknowledge with no SYNC outstanding are errors.
* Deadlock freedom. Rumur's deadlock check fails on any state with no move. The liveness property says that from every state the model can reach a state with no command in flight and no SYNC outstanding, without ``rst_n`` and without new lookups. An observer stops ``rst_n`` and new lookups while it watches, so that neither can make progress for the design.

Pipeline model
--------------

``formal/slice_pipeline.m`` advances one slice by one ``clk`` cycle per rule. The inputs of the cycle are a lookup request, the response port's ready, a tree message, and a fill.

* The arbiter gives the walk a read in every cycle that follows a cycle without one. A waiting fill takes the next other cycle, and when a fill and a lookup both wait, the one that did not have the last such cycle goes first.
* One set has two ways, each with a valid bit, a tag and a value, and a pseudo-LRU bit that points at the next victim.
* A lookup spends one cycle in the request register, from which the arrays are read, one in the tag compare and one in the way select, and then waits in the response buffer. It hits in four cycles.
* The walker reads our set alone or another set first and then ours, and it clears the matching valid bits in the cycle the tag data arrives. Invalidate-all clears every valid bit in the cycle the walker takes it.
* A fill waits in the fill buffer, a head entry and a skid entry behind it. ``fill_ready`` is registered and stays high while one more fill fits, counting a fill that may arrive in the same cycle, so fills can arrive in two consecutive cycles. The head entry asks for the arrays. A fill that arrives in cycle t can be written in cycle t + 2 at the earliest, and a fill in the skid entry in the cycle after the fill ahead of it is written.
* In its array-write cycle a fill is checked against the generation including a message taken in that cycle. Its victim comes from its set's valid and pseudo-LRU bits, read a cycle ahead with that cycle's updates applied. A clear wins over a set on the same valid bit.
* The SYNC acknowledge waits until the lookups that had been granted the arrays when the walker took the SYNC have left the port.

The model follows either the tracked value (data) or one witness lookup (order and latency), so it has two runs.

.. list-table::
   :header-rows: 1

   * - run
     - pages
     - FIFO, response buffer
     - generation
     - follows
   * - ``slice_data``
     - 1
     - 1, 2
     - 1 bit
     - tracked value
   * - ``slice_latency``
     - 1
     - 1, 4
     - none
     - witness lookup

The properties are:

* No stale value is valid after its SYNC is acknowledged, and no stale hit is on its way to the port.
* The witness lookup is in the pipeline exactly once until its response leaves, and no younger response overtakes it.
* With the response port ready from the cycle of its request on, the witness's response leaves at least 4 and at most 7 cycles after the request.
* A fill that ``fill_ready`` lets in always finds an entry of the fill buffer free.
* A walk is never denied a read two cycles running, a fill waits for at most one lookup cycle, and with the port ready in the previous cycle a waiting lookup never stands idle in front of free arrays.
* Rumur's deadlock check, and a liveness property that every state drains to quiescence once every input but the response port stops.

Results
-------

These are the figures of one ``make model`` run with four threads (run 043), while ``make -C formal faults`` ran beside it. Most of each time goes into the liveness check that follows the search, which runs on one thread.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``messages_order``
     - 346,240
     - 7 s
     - no error
   * - ``messages_data``
     - 4,014,122
     - 97 s
     - no error
   * - ``slice_data``
     - 1,396,378
     - 217 s
     - no error
   * - ``slice_latency``
     - 1,052,882
     - 119 s
     - no error

The whole ``make model`` took 7.6 minutes, including the C compiles.

Decisions
---------

The interface and the architecture leave these choices open. The models check the design with each of them, and the RTL must follow them.

#. The walker takes no message while it waits for a SYNC acknowledge. The acknowledge waits for the lookups that were in the tag compare and way select stages and in the response buffer in the cycle the walker took the SYNC. These include every response read before the last clear.
#. The walker may take its next message in the cycle in which the tag data of the previous walk's last read arrives.
#. A lookup samples the valid bits in the cycle its tag data arrives, as the walker does, and a miss returns the generation at the end of that cycle, counting a message that the walker takes in it.
#. The response buffer holds 4 responses. A lookup is granted the arrays only while fewer than 4 lookups are in the tag compare and way select stages and in the buffer, so a stalled port never overflows the buffer and a ready port sees one lookup per cycle.
#. ``lookup_req_ready`` is high in a cycle only if the request register is empty or its lookup is granted in that cycle. The register holds the value computed from the next state of the arbiter.
#. The slice's fill buffer holds two fills, and ``fill_ready`` is high while one more fits, counting a fill that may arrive in the same cycle, so a slice can take fills in two consecutive cycles.
#. The pseudo-LRU bit points away from the way last written or hit, and a fill's update wins over a hit's in the same cycle. The victim is the first invalid way, else the way the bit points at.
#. The walk clears a way whose valid bit is set and whose tag matches in the data cycle.
#. Consecutive generation discards are counted. A discard inside the window after ``rst_n`` leaves the count alone, and so does a discard during a hold. The count restarts when a hold begins.
#. The hold stops the walker from taking any message, SYNCs included.
#. ``rst_n`` must reach the root, every station and every slice in the same cycle, or an acknowledge in flight could be counted for a SYNC sent after the reset.

Counterexamples
---------------

The finished models report no error. These are the counterexamples found on the way and in the fault runs, each with its trace.

.. list-table::
   :header-rows: 1

   * - case
     - trace
     - fix
   * - hit latency with a stall before the request
     - The port is not ready for five cycles while four lookups are accepted, and the fifth is accepted in the last of them. From the next cycle the port is ready. The buffer credit is used up for one cycle, then a walk read, a fill and a second walk read take the arrays, and the response leaves 8 cycles after the request.
     - The 7-cycle bound holds when the port is ready from the request's own cycle on. The interface should say so, and the testbench measures the figure on such lookups.
   * - model error in the arbiter
     - The first pipeline model never recorded the last grant, so fills always won, and a lookup took 8 cycles behind a fill, a walk and another fill.
     - Corrected in the model.
   * - R1, fill checked before the invalidation
     - A miss returns generation 0 and its walk reads the old entry. An invalidation and a SYNC are sent. The fill enters the fill buffer and passes a check made there. The walker takes the invalidation and clears nothing, the SYNC completes, and then the fill is written.
     - The check in the array-write cycle (``FAULT_EARLY_FILL_CHECK`` in both models).
   * - R2, generation wrap
     - A miss returns generation 0 and its walk reads the old entry. An invalidation, a SYNC and a second invalidation are sent. The SYNC completes, the second invalidation brings the 1-bit generation back to 0, and the fill is written.
     - The fill age limit (``FAULT_NO_FILL_AGE_BOUND``).
   * - R3, ``rst_n`` reuses a generation
     - A miss returns generation 0 and its walk reads the old entry. An invalidation is sent, then ``rst_n`` drops it and clears the generation. A SYNC completes at once, and the fill from before the reset is written.
     - The discard window (``FAULT_NO_RESET_WINDOW``).
   * - table walker joins a newer miss
     - A walk reads the old entry with generation 0. The invalidation and its SYNC complete. A new miss returns generation 1, the table walker joins it to the open walk and tags the old value with 1, which is written.
     - The interface's rule for the table walker (``FAULT_JOIN_NEWER_MISS``).
   * - response held across a SYNC
     - A fill of the old value is written before the walker takes the invalidation. A lookup hits it and the port holds the response. The walk clears the entry, the walker takes the SYNC and acknowledges at once, and the SYNC completes with the stale hit still at the port.
     - The acknowledge waits for held responses (``FAULT_ACK_IGNORES_RESPONSES``).
   * - hold without a timeout
     - Two fills are discarded after unrelated invalidations, and the slice holds its walker. No further lookup comes from the port, so no fill can end the hold, and the SYNC behind it never completes.
     - The hold timeout (``FAULT_HOLD_WITHOUT_TIMEOUT``). Found by the deadlock check, and by the liveness property with the deadlock check off.
   * - credit returned on arrival
     - One invalidation reaches the slice FIFO and returns its credit there, while it still holds a FIFO entry.
     - The credit returns when the walker takes the message (``FAULT_CREDIT_ON_ARRIVAL``).
   * - acknowledge counted for the newest SYNC
     - Two SYNCs are sent. A slice takes the first, and its acknowledge is counted for the second.
     - The tracker counts an acknowledge for the oldest SYNC that lacks it (``FAULT_ACK_TO_NEWEST``).
   * - clear loses to set, with the registered generation
     - A fill of the old value arrives in the cycle the invalidate-all is sent. Next cycle the walker takes the invalidate-all and the fill is written. The check against the registered generation passes, the set wins over the clear, and the SYNC is acknowledged with the entry valid.
     - Either rule alone prevents it. With only the registered generation (``rule_registered_gen_only``) or only the set winning (``rule_set_wins_only``) the model passes, with 1,405,714 and 1,410,538 states. Both rules stay in the design.
   * - acknowledge ignores the pipeline
     - A fill of the old value is written, and a lookup is granted the arrays in the cycle the walker takes the invalidation. The lookup's compare sees the entry valid. In the walk's data cycle the walker takes the SYNC and counts only the empty response buffer, so it acknowledges while the stale hit is still in the way select stage.
     - The acknowledge counts the array read and way select stages too (``FAULT_ACK_SKIPS_PIPELINE``).
   * - drain count misses a response
     - A lookup is in the response buffer when the walker takes a SYNC, and the port takes it in that cycle. The count does not subtract it, so the SYNC waits for a response that never comes once lookups stop.
     - The count subtracts a response that leaves in the SYNC's cycle (``FAULT_DRAIN_MISCOUNT``).
   * - lookups always first
     - A fill waits while lookups arrive every cycle and win the arrays twice.
     - Fills and lookups alternate (``FAULT_LOOKUP_PRIORITY``).
   * - R7, two lookups waiting
     - With a second request register, a lookup waits behind another one, a walk read, a fill and a second walk read, and takes 8 cycles.
     - ``lookup_req_ready`` lets at most one lookup wait (``FAULT_SECOND_WAITING``).
   * - ``fill_ready`` ignores the arriving fill
     - A fill enters the empty head entry, and in the next cycle a second one enters the skid entry while ``fill_ready`` stays high. In the next cycle the head is written, the second fill moves up, a third enters the skid entry and a lookup is accepted. The lookup then has the arrays, because a fill had the last cycle, and a fourth fill arrives with both entries full.
     - ``fill_ready`` counts a fill that may arrive in its own cycle (``FAULT_READY_IGNORES_ARRIVAL``).

Testbench cases
---------------

Each counterexample is a case of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
   * - latency after a stall
     - Hold ``lookup0_resp_ready`` low for five cycles with a request every cycle, raise it in the cycle after the last request, and send a one-page invalidation and a fill for slice 0 in that cycle. The last lookup is excluded from the latency figure, and every other lookup in the run takes at most 7 cycles.
   * - R1
     - A lookup of page A on port 0 misses with generation G. Keep port 0 at full load, send the fill of A with G, and in the same cycle a one-page invalidation of A and a SYNC. Repeat with invalidate-all and with the fill one to four cycles later. After ``cmd_done_id`` a lookup of A misses.
   * - R2
     - A miss of A returns G. Send an invalidation of A, a SYNC and 300 one-page invalidations of other pages, then the fill of A with G within 32,768 cycles of the miss. The fill is discarded and A misses.
   * - R3
     - A miss of A returns G, send an invalidation of A, pulse ``rst_n`` for one cycle, then send a SYNC and the fill of A with G. The fill is discarded and A misses. A fill sent 32,768 cycles after the reset is written.
   * - join
     - A miss of A returns G. Send an invalidation of A and a SYNC, then make A miss again with G + 1. The testbench's table walker answers the first miss with G and the second with a new walk. The fill with G is discarded.
   * - held response
     - A lookup of A hits and ``lookup0_resp_ready`` stays low. Send an invalidation of A and a SYNC. ``cmd_done_valid`` must stay low until the response is taken.
   * - hold timeout
     - Set the discard limit to 2, cause two discards on slice 0 with unrelated invalidations, stop lookups and fills, then send an invalidation and a SYNC. ``cmd_done_valid`` rises within the hold timeout plus the walk.
   * - credits
     - Hold one slice's walker with a fill hold, for each slice in turn, and send 200 one-page invalidations with a SYNC after every 25, the first 24 of them for pages cached on that slice. The link stalls after the same count of commands for every slice, and after the last ``cmd_done_id`` every one of those pages misses.
   * - acknowledge order
     - Hold a hit response at port 0 with ``lookup0_resp_ready`` low, so that slice 0 acknowledges late, and send an invalidation, a SYNC, an invalidation and a SYNC. ``cmd_done_id`` returns the two identifiers in command order, neither before the response is taken.
   * - clear against set
     - Send invalidate-all and a fill for the same slice, moving the fill's arrival over eight cycles around the command, each time followed by a SYNC and a lookup of the filled page that must miss.
   * - acknowledge and pipeline
     - Keep port 0 at full load with hits on A, send an invalidation of A and a SYNC. No hit on A leaves port 0 after ``cmd_done_valid`` rises.
   * - drain count
     - With port 0 at full load and ready, send a SYNC, stop lookups in the next cycle, and check that ``cmd_done_valid`` rises.
   * - fill wait and R7
     - Run a full-range walk with port 0 at full load and a fill for slice 0 every 20 cycles. Every hit takes at most 7 cycles, and every fill sent during the walk is counted in ``SLICE0_FILLS`` before the walk ends.
   * - ``fill_ready`` and the arriving fill
     - The ``fill_stall`` run: ten fills back to back to each slice during a full walk at full lookup load, after which every fill must hit on its own slice. A copy of the RTL with the fault's ready rule fails it, with two fills lost.

What the models leave out
-------------------------

The runs are cut to finish within five minutes each, so they leave out the following.

* Addresses. Both models have one set, and the message model and both pipeline runs have one page, so every valid entry matches every walk. The VMID, ASID and range compares and the range conversion are not modelled, and only over-invalidation can come from them.
* Sizes. Queues and credits are 2 (8 in the design), the generation has 1 bit (16), and at most 2 SYNCs are outstanding. The fill age limit is modelled as the largest safe age for that width. A walker never takes an invalidation that would bring a fill's generation round again, where the design has 32,768 cycles for at most 32,768 messages against 65,536 values.
* The command buffer, the decoder and the top's fill station are not modelled. Commands enter the queues directly, and a fill goes from the table walker straight into the slice's fill buffer. That buffer holds one fill in the message model and two, as in the design, in the pipeline model.
* In the data run of the message model only slice 0 has a data path and the other slices acknowledge SYNCs at any time after they are sent. The order run has no data path. A slow slice can only delay a SYNC, so it cannot turn a safe run into an unsafe one.
* The table walker runs one walk at a time for slice 0. In the pipeline model it reads the table when its fill arrives, and a fill may carry any page and any recent generation.
* Both pipeline runs have a 1-entry message FIFO, and the data run a 2-entry response buffer. A message can enter the FIFO in the cycle after the walker takes the one before it, so the walker can still take a message in the data cycle of the last read before it, and walks can hold every second array cycle. The latency run has no generation and no data, and it sends only walks.
* The pipeline model's arbiter alternates fills with lookups that are granted the arrays, and its ``lookup_req_ready`` is high whenever the request register is empty or granted. The RTL's arbiter also gives a cycle to a lookup that may arrive while ``lookup_req_ready`` is high, and it forgets the last fill after a cycle with neither a walk nor a fill. Its registered ``lookup_req_ready`` can be low for a cycle with the register empty. The RTL can therefore hold a fill back for a cycle in which no lookup comes, and, after a cycle with neither a walk nor a fill, write a fill ahead of a waiting lookup that the model lets go first. The model does not have these schedules.
* The pipeline model has no ``rst_n``, no fill hold and no other slice. The message model has no time, so the hold timeout and the end of the discard window can come at any step, and the window ends only once no fill from the table walker is in flight.
* ``hresetn``, ``ref_rst_n``, the registers and the sensor are not modelled.
* Liveness is the reachability of quiescence. A run in which the port never takes a response or the timeout never comes is not an error.
