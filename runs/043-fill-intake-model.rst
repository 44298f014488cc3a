Pipeline model with the slice's fill buffer
===========================================

The pipeline model (``formal/slice_pipeline.m``) held one fill skid register and offered a fill only while it was empty, and the models page's decision 6 said that a slice takes at most one fill every second cycle. The slice's RTL (``rtl/tlbi_slice_fill.sv``) has a head entry and a skid entry, and its registered ``fill_ready`` stays high while one more fill fits (``fill_ready <= (kept_count + fill_ready) < 2``), so a slice takes fills in two consecutive cycles. The model therefore never had two fills waiting, nor the read-ahead of the second fill's set while the first is written. This run gives the model the RTL's fill intake and runs ``make model`` and ``make -C formal faults`` again. No RTL, testbench case, constraint or layout changed. All runs used rumur 2025.02.02 from the Debian package, on this machine with 15 cores.

Model change
------------

Read from ``rtl/tlbi_slice_fill.sv``, ``rtl/tlbi_slice_arbiter.sv`` and ``rtl/tlbi_slice_entries.sv``, the model now has:

* a head entry and a skid entry, with the RTL's routing: an arriving fill goes into the head when the head is empty, or when it is written with the skid entry empty, and otherwise into the skid entry; the skid entry moves up in the cycle the head is written;
* the registered ``fill_ready``, high while the entries kept at the end of the cycle plus ``fill_ready`` itself are fewer than two, and a fill offered in every cycle in which it is high;
* the head's registered request to the arbiter (``fill_request_next`` in the RTL), set in the cycle a fill moves up from the skid entry and in a cycle in which a waiting head is not written, so a fill that arrives in cycle t is written in cycle t + 2 at the earliest;
* the victim taken from the set's valid and pseudo-LRU bits read a cycle ahead, with that cycle's set, clears and updates applied, as ``fill_entry_valid`` and ``fill_entry_plru`` are;
* both entries counted where the model asks whether a fill holds the tracked value or a generation;
* two new assertions, ``fill buffer overflow`` (a fill that ``fill_ready`` let in finds no free entry) and ``fill request with an empty head entry``, and a planted fault, ``FAULT_READY_IGNORES_ARRIVAL``, in which ``fill_ready`` counts only the kept entries.

The response buffer's local variable ``head`` is now ``leaving``, because the fill buffer's head entry took its name.

First runs
----------

The data run passed, the latency run did not finish:

.. code-block:: text

   slice_data: pass, 1396378 states in 255 s
   slice_latency: FAIL, no result within 300 s

Alone with more threads, the latency run passed: 2,260,802 states in 318 s with 4 threads and 276 s with 8. The search took 53 s and 27 s; the rest is the liveness check after it, which proved about 10,000 states a second whatever the thread count. The model with the one-entry skid had 939,816 states in that run.

Cuts
----

* The latency run's message FIFO is now 1 entry deep (``FIFO_DEPTH=1`` in ``formal/Makefile``), as the data run's is. A message can enter the FIFO in the cycle after the walker takes the one before it, and the walker takes its next message in the data cycle of its last read at the earliest, so a 1-entry FIFO still lets walks hold every second array cycle. The run then passed with 1,052,882 states in 145 s. With ``HIT_LATENCY_LIMIT`` set to 6, the runs with a 1-entry and with a 2-entry FIFO both fail with ``Assertion failed: ... lookup latency above the limit with the port ready``, so both reach the 7-cycle worst case.
* The first ``make -C formal faults`` run stopped at ``fault_drain_liveness: FAIL, no result within 300 s``: with the deadlock check off, rumur reports a liveness failure only after the whole search and the liveness check, and 516,328 states were still unproved at the limit. That run now has a 1-entry response buffer (``RESPONSE_DEPTH=1``), with which it fails as it must, ``(liveness property), 461194 states in 88 s``. The deadlock run of the same fault keeps the 2-entry buffer.
* The data run and the two single-rule runs took 255 to 276 s with two threads while other runs shared the machine, and 216 s with four, so ``formal/Makefile`` now runs each check with four threads.

Planted fault
-------------

``FAULT_READY_IGNORES_ARRIVAL`` fails as it must, ``(fill buffer overflow), 1516 states``. Its trace, one clock rule per cycle:

#. ``fill_ready`` rises out of reset.
#. A fill enters the empty head entry.
#. A second fill enters the skid entry. ``fill_ready`` stays high, since it counts only the one kept entry.
#. The head is written, the second fill moves up, a third fill enters the skid entry, and a lookup is accepted.
#. The lookup has the arrays, because a fill had the last cycle, and a fourth fill arrives with both entries full.

A copy of the RTL with the same ready rule (``fill_ready <= kept_count < 2'd2``), built outside the tree, fails the testbench's ``fill_stall`` run:

.. code-block:: text

   ERROR 32958.500 ns cycle 32958 bench: fill port stalled only 1 cycles
   ERROR 33475.500 ns cycle 33475 lookup0: page 0f000006f vmid 0a00 asid 00a0: expected hit on [...], seen miss generation 0001 id 0147
   bench: test=fill_stall          FAIL   0.87 s

Results
-------

``make model`` with four threads, with ``make -C formal faults`` running beside it, took 7.6 minutes and passed every run. The old figures are those of the model with the one-entry skid on this machine, from a clone of commit 68fec36 with the four runs side by side on two threads each.

.. list-table::
   :header-rows: 1

   * - run
     - one-entry skid, 68fec36
     - two-entry fill buffer, this run
   * - ``messages_order`` (model unchanged)
     - 346,240 states, 10 s, no error
     - 346,240 states, 7 s, no error
   * - ``messages_data`` (model unchanged)
     - 4,014,122 states, 104 s, no error
     - 4,014,122 states, 97 s, no error
   * - ``slice_data``
     - 330,248 states, 52 s, no error
     - 1,396,378 states, 217 s, no error
   * - ``slice_latency`` (FIFO 2 before, 1 now)
     - 939,816 states, 135 s, no error
     - 1,052,882 states, 119 s, no error

``make -C formal faults`` took 12 minutes and reported every fault for its expected reason, among them:

.. code-block:: text

   rule_registered_gen_only: pass, 1405714 states in 216 s
   rule_set_wins_only: pass, 1410538 states in 220 s
   fault_drain_liveness: fails as it must (liveness property), 461194 states in 80 s
   fault_lookup_priority: fails as it must (fill waited more than one lookup cycle), 4727 states in 0 s
   fault_second_waiting: fails as it must (lookup latency above the limit), 294798 states in 4 s
   fault_ready_ignores_arrival: fails as it must (fill buffer overflow), 2660 states in 0 s

The model found no counterexample with the two-entry buffer. The RTL is unchanged, and decision 6 now states what it does.

Found by reading
----------------

Reading the arbiter and the lookup port against the model showed three more differences, which this run leaves as they are and ``doc/models.rst`` lists:

* ``tlbi_slice_arbiter`` counts a lookup as waiting when one may arrive (``lookup_waiting_next = request_waiting | lookup_req_ready``), so it can give a cycle to a lookup that does not come and hold a fill back for it. The model alternates fills with granted lookups only.
* The RTL's ``fill_last`` takes the cycle's fill decision in every cycle without a walk, so a cycle with neither a walk nor a fill clears it. The model keeps the last grant over such cycles and lets a waiting lookup go ahead of a fill there.
* The RTL's ``lookup_req_ready`` is registered (``lookup_slot_next | (~request_waiting & ~lookup_req_ready)``) and can be low for a cycle with the request register empty. The model's is high whenever the register is empty or granted.

From a fresh clone of commit 9a60c2f, with CI running beside it, ``make model`` passed every run again with the same state counts in 9.8 minutes (``messages_data`` 192 s, ``slice_data`` 246 s, ``slice_latency`` 122 s). CI (``.ci/run``, empty HOME) passed in a fresh clone of 9a60c2f in 14 minutes.
