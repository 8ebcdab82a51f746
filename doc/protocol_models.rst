Protocol model notes
====================

Two Murphi models, written from the interface note, check the message protocol of Ackee-MDP. The message model holds one core's dispatcher, link, credit counts, staging buffer, picker and threads, and lets them act in any order, one event at a time. The pipeline model steps one core's write port, full/empty bits, read lookup and picker through the core clock, one edge at a time. Both are checked with rumur (Debian package ``rumur``, version 2025.02.02), which turns a model into a C program that visits every reachable state.

Running the models
------------------

``make model`` runs both models and then every seeded fault listed below. It is not part of CI. The target installs ``rumur`` with apt-get when it is missing and stops with an error when that fails. For each run ``model/murphi/run.sh`` writes the verifier with ``rumur --threads 2 --deadlock-detection off --pack-state off``, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it under a 300 s time-out. The target fails when a model reports an error, leaves a cover unreached or runs out of time, and when a seeded fault is not reported with its expected message. Sources, verifiers and logs are written to ``build/model``.

Deadlock detection is off because the environment can always act in both models. Progress is checked with liveness properties instead.

One run of ``make model`` on this machine (Xeon at 2.0 GHz, two verifier threads) gave these figures. The whole target took 3 min 17 s, including the translation and compilation of 18 verifiers. Over the runs made, the message model took between 44 s and 51 s and the pipeline model between 24 s and 26 s.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - messages
     - 1,635,420
     - 21,920,280
     - 44 s
     - No error. 8 of 8 covers reached.
   * - pipeline
     - 78,408
     - 3,589,596
     - 26 s
     - No error. 9 of 9 covers reached.
   * - 16 seeded faults
     -
     -
     - 49 s for the liveness fault, 1 s or less for each other fault
     - All caught with the expected message.

Message model
-------------

The message model (``model/murphi/messages.m``) contains these agents:

* the dispatcher, which sends a beat only while it holds a credit, and may once send a beat without a credit and once a beat with a bad header;
* the link, which holds beats between the pins and the checks;
* the ingress checks and the three credit counts, with the initial credits issued the first time the enable is seen set after a core reset;
* the staging buffer in arrival order, and the picker with its current and next message, round-robin thread choice and drop on a later wait;
* the full/empty and wait bits;
* the threads of the core, each of which may wait, read an argument register or write one back at any time;
* firmware setting and clearing the enable, and one core reset at any point.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Size
   * - ``STAGING_DEPTH``
     - 2
   * - Threads
     - 2
   * - Argument registers per thread
     - 2, each standing for one pair
   * - Beats on the link
     - Up to 3
   * - Message numbers
     - 2, reused

Each rule is one event of the interface note, and the verifier tries every order of events. Where the interface note orders two events at one edge (a wait and a pick of one thread, for example), that order is one of the interleavings, and the other order stands for the same events at different edges. A beat may stay on the link for any number of cycles, which covers the fixed path of the interface note and more.

Word values are not modelled. Each argument register carries a tag that says whether its word belongs to the message picked for the thread since its last wait, to the thread's own writeback since that wait, or to neither. A read that finds the full bit clear changes nothing, because the core replays it. Message numbers are given at staging and check the pick order.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - thread read a word that is neither its own message nor its own write
     - Assertion on every read
     - Data
   * - thread lost its own write to an argument register
     - Assertion on every read
     - Data
   * - message picked out of arrival order
     - Assertion on every pick
     - Order
   * - credits are conserved
     - Invariant
     - Outstanding plus owed plus occupancy equals ``STAGING_DEPTH`` once the initial credits are issued
   * - no credits before the first enable
     - Invariant
     - The three counts and the pulses in flight stay at zero until the initial credits are issued
   * - outstanding credits are with the dispatcher or on the link
     - Invariant
     - Outstanding equals the dispatcher's credits plus pulses in flight plus credited beats on the link, until a beat without a credit has been sent
   * - assigned messages lead the buffer, a waiting thread holds no live message, a thread holds at most one live message
     - Invariants
     - Ownership of messages by threads
   * - credit returned to a dispatcher that already holds ``STAGING_DEPTH`` credits, beat sent with a credit found no outstanding credit, beat staged into a full buffer
     - Errors on unexpected messages
     - Credits
   * - staging drains and every credit comes back
     - Liveness
     - From every state, a state with an empty buffer, nothing owed and nothing in flight can be reached
   * - a waiting thread takes a staged message
     - Liveness
     - From every state, a state with no waiting thread or no unassigned message can be reached

A liveness property in rumur holds when a state that meets it can be reached from every reachable state. This finds deadlocks but assumes no fairness, so a schedule that starves the write port (a writeback in every cycle, which the base revision allows) is not reported. The core reset is allowed only once, so that it cannot serve as the way out. Every state reached before the reset has a twin after a reset taken at power-up, so the liveness checks still cover every configuration.

The message model leaves out:

* cycle timing of the link, the credit pulses and the picks (the pipeline model has the timing of the write path);
* word values, word counts and the zero fill, and pairs a4/a5 and a6/a7;
* the other cores, the AHB slave, the status snapshot and the enable synchronizer (the enable is seen set in a step of its own);
* a fabric reset alone, which in the core domain does the same as clearing the enable;
* ``STAGING_DEPTH`` 3 and 4. One run at depth 3, with 4 beats on the link and 3 message numbers, found no error in 10,763,168 states but took 424 s, so it is not part of ``make model``.

Pipeline model
--------------

The pipeline model (``model/murphi/pipeline.m``) contains one core's:

* write port, where a writeback from cycle *T* is granted at edge *T+2* and written at *T+3*, a pair granted at edge *G* is written at *G+1*, and a writeback always wins;
* full/empty table, set at the grant and cleared by a wait, with the clear winning;
* read lookup at edge *R+2*, which includes every change made at that edge, and macro read with write-through at *R+3*;
* waits, which take effect at edge *W+2*;
* staging buffer, into which a message may arrive at any edge with a free entry, and picker with current and next message, completion, round robin and drop.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - Item
     - Size
   * - Threads
     - 2
   * - ``STAGING_DEPTH``
     - 2
   * - Argument registers
     - a0 and a1 as one pair
   * - Other registers
     - One per thread, standing for x1 to x9 and x18 to x31
   * - Data
     - Power-up contents, a message word, and two writeback values

One rule is one rising edge of ``core_clk``. At each edge the model chooses a writeback (none, or a0, a1 or the other register of either thread), a wait (none, or either thread), whether a message is staged, and the data of a writeback to the other register. Argument writebacks always write the same value. Each request is chosen at the edge where it first acts. The pin registers in front of those edges only delay a request in the base revision, because ``coreN_wb_hold`` is tied low and the model has no reset, so leaving them out loses no behaviour.

A read changes no state of the design, so instead of carrying the read of one port down the pipe the model checks every address after every edge. The state after edge *R+2* holds the lookup of a read requested in cycle *R*, and the macro read and write-through at *R+3* see the macro and the write stage as they are after *R+2*. The result register at *R+4* only holds that value. This checks both read ports in every cycle.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Invariant
     - Checks
   * - not-ready is the full bit just after edge R+2
     - The lookup against full bits kept by the rules of the interface note, Full/empty bits (design review faults 4 and 14)
   * - read returns every write made by edge R+3
     - Data of a ready read equals the macro after the write at *R+3*, which includes a writeback in the same cycle as the read
   * - ready argument read returns no word from before the last wait
     - No stale word from an earlier message (design review fault 2)
   * - message pair never overwrites the thread's own write
     - Writeback to an argument register during delivery (design review fault 3)

The covers show that the model reaches a pair held off by a writeback, a wait while its thread's pair is pending, a wait and a pick of one thread at one edge, a completion and a pick at one edge, a writeback and a wait of one thread at one edge, a ready read that meets a write of its register at *R+3*, a pair that skips a half the thread wrote, a dropped next message, and a ready read after a wait.

The pipeline model leaves out:

* x0, whose reads are constant and whose writebacks do not use the port;
* pairs after a0/a1, since every later pair of a message follows the same rules;
* the pin registers, the result register, resets and the enable (always set);
* the link, credits and status;
* ECO 1 and ECO 2.

Seeded faults
-------------

Each model has a ``FAULT`` constant. ``run.sh`` sets it, and ``make model`` requires every fault below to be reported with the message named. Every property of the two models fails on at least one fault, except the three errors on unexpected messages of the message model ("credit returned to a dispatcher that already holds ``STAGING_DEPTH`` credits", "beat sent with a credit found no outstanding credit", "beat staged into a full buffer") and its invariants "assigned messages lead the buffer" and "a thread holds at most one live message". Faults that would reach these first break an invariant that is checked earlier on the same path, so they have not been seen to fail. Every fault except fault 6 of the message model stops within 1 s and a few thousand states. Fault 6 breaks a liveness property, which is only proved after the whole state space has been explored (1,635,420 states in 49 s).

.. list-table:: Seeded faults
   :header-rows: 1

   * - Model, fault
     - Change
     - Design review fault
     - Reported as
   * - messages 1
     - Pair grant ignores the drop flag
     - 2
     - thread read a word that is neither its own message nor its own write
   * - messages 2
     - Pair writes a half that is already full
     - 3
     - thread lost its own write to an argument register
   * - messages 3
     - Writeback does not set the full bit
     - 3
     - thread lost its own write to an argument register
   * - messages 4
     - Occupancy falls at the edge of the free
     - 6
     - credits are conserved
   * - messages 5
     - Initial credits at every enable
     - 6
     - owed count out of range
   * - messages 6
     - A dropped message never completes
     -
     - liveness, staging drains and every credit comes back
   * - messages 7
     - Picker takes the newest staged message
     -
     - message picked out of arrival order
   * - messages 8
     - A wait drops only the current message, not the next
     - 2
     - a waiting thread holds no live message
   * - messages 9
     - Core reset leaves the outstanding count
     - 6
     - no credits before the first enable
   * - messages 10
     - Dispatcher keeps its credits over a core reset
     - 6
     - outstanding credits are with the dispatcher or on the link
   * - pipeline 1
     - Pair grant ignores the drop flag
     - 2
     - ready argument read returns no word from before the last wait
   * - pipeline 2
     - Pair writes both halves
     - 3
     - message pair never overwrites the thread's own write
   * - pipeline 3
     - Writeback does not set the full bit
     - 3
     - not-ready is the full bit just after edge R+2
   * - pipeline 4
     - Full bits set at the macro write edge
     - 4
     - not-ready is the full bit just after edge R+2
   * - pipeline 5
     - Lookup forwards the grant only
     - 14
     - not-ready is the full bit just after edge R+2
   * - pipeline 6
     - No write-through
     -
     - read returns every write made by edge R+3

Counterexamples
---------------

The pipeline model found no counterexample on the design as the interface note specifies it. The message model found two.

**A beat sent without a credit can be accepted.** The first version of the message model bounded the dispatcher's credits and the pulses in flight by ``STAGING_DEPTH``. With that bound put back, the current model stops after 1,533 states with::

    write of out-of-range value into pulses within rule "credit pulse"

In the trace a beat with a bad header is sent without a credit before the enable is set. One initial credit is pulsed, the beat is checked and uses that credit, and the credit is returned for the header error, so three pulses are in flight against a depth of two. The block counts a credit as outstanding from the edge at which it sets the pulse, one cycle before the dispatcher may use it. A beat sent in that window is accepted on the credit still on its way, the dispatcher ends up one credit over, and the error is flagged later on a beat that was sent correctly. This follows the interface note. The model's dispatcher counts were widened by one, and the model raises the unexpected-credit error only while no beat without a credit has been sent.

**Occupancy and the owed count.** A freed entry adds its credit to the owed count one edge after the free. If the occupancy fell at the free, outstanding plus owed plus occupancy would be one short for that edge. The model keeps the occupancy count until the owed count rises, as decided below. Seeded fault 4 of the message model is the other reading, and it breaks the conservation invariant.

Testbench cases
---------------

Each counterexample and seeded fault gives a case that can be replayed at the pins of core 0. Cycle numbers follow the interface note, and *D* is ``STAGING_DEPTH``. No writebacks are made unless stated.

1. Beat in the cycle of a credit pulse. After a core reset, set the enable of core 0 with no thread waiting. The initial credits are pulsed in cycles *P* to *P+D-1*. Send a beat for core 0 in cycle *P*, before the dispatcher may use the first credit, and then one beat in each of cycles *P+1* to *P+D*. The first *D* beats are staged, because the outstanding count already holds the credit pulsed in cycle *P*. The beat of cycle *P+D* is dropped and sets the no-credit error bit at edge *P+D+2*. No error is flagged for the beat of cycle *P*.
2. Occupancy after a free. Thread 0 waits in cycle 0 and a beat arrives in cycle 0. Pairs are granted at edges 4 to 7, so the entry is freed at edge 7, the owed count rises at edge 8 and the credit is pulsed in cycle 9. The reference model lowers the occupancy at edge 8, so a snapshot sampled at edge 7 reports occupancy 1.
3. New wait while pairs are pending (design review fault 2, messages fault 1, pipeline fault 1). Thread 0 waits in cycle 0 and a beat arrives in cycle 0, so the message is picked for thread 0 at edge 3. Thread 0 waits again in cycle 1. That wait takes effect at edge 3 and is ordered before the pick, so thread 0 keeps the message. In cycle 2 thread 0 writes back x5 and waits once more. The writeback takes the port at edge 4 and the wait drops the message at edge 4. No pair of the message is written, the entry is freed at edge 4 and its credit is pulsed in cycle 6. Every read of thread 0's a0 to a7 requested from cycle 0 on returns not-ready until a later message is delivered.
4. Writeback to an argument register during delivery (design review fault 3, messages faults 2 and 3, pipeline faults 2 and 3). Thread 0 waits in cycle 0 and a beat of 8 words arrives in cycle 0. In cycle 1 thread 0 writes back a0 and reads a0 in the same cycle. The writeback takes the port at edge 3 and sets a0 full, and the a0/a1 pair is granted at edge 4 and writes a1 only. The read of cycle 1 and every later read of a0 return the writeback data. Reads of a1 return message word 1 from cycle 2 on.
5. Argument reads during delivery (design review fault 4, pipeline fault 4). Thread 0 waits in cycle 0 and a beat arrives in cycle 0. A read of a0 or a1 requested in cycle 0 or 1 returns not-ready, and from cycle 2 on it returns the message word. a2/a3 return their words from cycle 3, a4/a5 from cycle 4 and a6/a7 from cycle 5. No register returns not-ready after it has returned data.
6. Read and wait in one cycle (design review fault 14, pipeline fault 5). Thread 0's a0 is full, for example after a core reset or a writeback. In cycle 0 thread 0 waits and reads a0. The read returns not-ready in cycle 4.
7. Read and writeback of one register in one cycle (pipeline fault 6). A writeback of x5 and a read of x5 by the same thread in cycle 0 return the new value in cycle 4.
8. Next message dropped (messages fault 8). Thread 0 waits in cycle 0 and thread 1 in cycle 1. Beats A, B and C arrive in cycles 0, 1 and 2. A is picked for thread 0 at edge 3 and B for thread 1 at edge 4. Thread 1 waits again in cycle 3, which drops B at edge 5. A's pairs are granted at edges 4 to 7. At edge 7 A completes, B becomes current and C is picked for thread 1. B completes at edge 8 without a pair, and C's pairs are granted at edges 9 to 12. Credits are pulsed in cycle 9 for A and cycle 10 for B. Thread 1 reads only C's words, and reads of its a0/a1 are ready from cycle 7.
9. Arrival order (messages fault 7). Beats A and B arrive in cycles 0 and 1 with no thread waiting. Thread 2 waits in cycle 5 and thread 5 in cycle 6. A is picked for thread 2 at edge 8 and B for thread 5 at edge 9.
10. Enable cleared and set again (messages fault 5). After the initial credits of core 0 have been pulsed, clear and set its enable. No further credit is pulsed.
11. Core reset with credits out (messages faults 9 and 10). After the initial credits of core 0 have been pulsed, assert ``core_rst_n`` for one cycle with the enable set and have the dispatcher drop its credits. Exactly ``STAGING_DEPTH`` credits are pulsed again after the reset, and no beat sent on them is dropped.

The testbench replays every case on core 0 with ``STAGING_DEPTH`` 3, as read from ``PARAMS``. Each case starts with core 0 idle and every credit at the dispatcher. Read results are checked against fixed values given by the case, and ``msg_credit[0]`` is checked in every cycle that the table names. The reference model is also compared with every read result and with ``msg_credit`` in every cycle, as in the rest of the bench.

A ``CORE_STATUS`` read returns a snapshot taken at an edge that the bench cannot choose, so cases 1 and 2 are repeated, with the start of the case moved in steps of one core cycle, until the reads have shown every state that the case names. Every read is also judged against the states that the reference model held 1 to 14 fabric periods before it. For case 2 the bench takes "a snapshot sampled at edge 7" to mean the state just after edge 7, which the snapshot register loads at edge 8.

.. list-table:: Testbench runs that replay the cases
   :header-rows: 1
   :widths: 6 16 78

   * - Case
     - Run
     - What the run checks
   * - 1
     - ``+test=link_errors``
     - ``msg_credit[0]`` is high in cycles *P* to *P+D-1* and low in cycles *P+D* to *P+D+2*. The reference model's status after each edge from *P* to *P+D+2* is the expected one, and ``CORE_STATUS`` 0 reads show each of these states, so the no-credit bit is set at edge *P+D+2* and not before. The first *D* messages reach threads 0 to *D-1* in arrival order, and every argument read of thread *D* is not ready. The case took 23 repeats.
   * - 2
     - ``+test=link_errors``
     - Reads of a0, a2, a4 and a6 are not ready in cycles 1 to 4 and return their words from cycles 2 to 5, so the pairs are granted at edges 4 to 7. ``msg_credit[0]`` is high in cycle 9 only, of cycles 0 to 12. The reference model's status after each of edges 0 to 12 is the expected one. Threads 1 and 2 wait from edges 7 and 8 so that the states after those edges differ from every other state of the case. ``CORE_STATUS`` 0 reads show occupancy 1 after edge 7 and occupancy 0 after edge 8. The case took 38 repeats.
   * - 3
     - ``+test=collisions``
     - All of a0 to a7 of thread 0 are read, two a cycle in turn, and are not ready from cycle 0 to 15. ``msg_credit[0]`` is high in cycle 6 only, of cycles 0 to 15. A later message then reaches thread 0, which is still waiting.
   * - 4
     - ``+test=collisions``
     - a0 is not ready in cycle 0 and returns the writeback data from cycle 1 to 12. a1 is not ready in cycles 0 and 1 and returns word 1 from cycle 2 to 12. ``msg_credit[0]`` is high in cycle 9 only, of cycles 0 to 12.
   * - 5
     - ``+test=messages``
     - The case is run once for each pair. Both registers of pair *k* are read in every cycle from 0 to 9. They are not ready up to cycle *k+1* and return their words from cycle *k+2* on. ``msg_credit[0]`` is high in cycle 9 only, of cycles 0 to 10.
   * - 6
     - ``+test=collisions``
     - a0 of thread 0 is written back first. It reads ready with that value in cycle -1 and not ready on both ports in cycle 0, the cycle of the wait. The same requests on core 5, checked only against the reference model, were already in the run.
   * - 7
     - ``+test=reads``
     - x5 of thread 0 returns its old value for a read in cycle -1 and the new value on both ports for a read in cycle 0, the cycle of the writeback. The run already made reads and writebacks of one register in one cycle on other registers, checked against the reference model.
   * - 8
     - ``+test=collisions``
     - a0 of thread 1 is read in every cycle from 1 to 17. It is not ready up to cycle 6 and returns C's word 0 from cycle 7. a1, a3, a5 and a7 are read in turn and are not ready before cycle 7, 8, 9 and 10 respectively, then return C's words. ``msg_credit[0]`` is high in cycles 9, 10 and 14 only, of cycles 0 to 17.
   * - 9
     - ``+test=messages``
     - a0 of thread 2 is not ready in cycles 5 and 6 and returns A's word 0 from cycle 7 to 20. a0 of thread 5 is not ready in cycles 6 to 10 and returns B's word 0 from cycle 11 to 20. ``msg_credit[0]`` is high in cycles 14 and 18 only, of cycles 0 to 20.
   * - 10
     - ``+test=ahb``
     - The enable of core 0 is cleared and set again, and no credit of core 0 is pulsed from the clear to 40 cycles after the second write. The run also clears and sets the enable of core 2 with messages in flight.
   * - 11
     - ``+test=core_reset``
     - ``core_rst_n`` is low for one cycle with every enable set. Within 30 cycles, exactly *D* credits of core 0 are pulsed, in consecutive cycles. A beat is sent in the cycle after each pulse, the reference model drops none of them, and ``CORE_STATUS`` 0 then reads occupancy *D* with no outstanding credit and no error bit.

Decisions
---------

The interface note left these points open, and they were settled as follows.

* A dropped next message becomes current at the completion of the message before it and completes at the next edge, because the interface note completes a message at the first edge at which it is dropped while current. The write port is idle for that edge (case 8).
* The occupancy count of a freed entry falls at the edge at which its credit is added to the owed count, one edge after the free, so that the conservation rule holds at every edge.
* A core reset also restarts the threads of the core. The model has them start again before their first wait.
* In the message model the dispatcher may send a beat without a credit and a beat with a bad header once each, to keep the state space small. Its own credit count may then reach ``STAGING_DEPTH`` plus one.
* A fabric reset alone is modelled as a clear of the enable, since the core domain keeps its counts and staged messages and does not issue initial credits again.
* Message words carry no values. A word is only tagged with the message or writeback it came from, and the check is made on the tag.

Open questions on the interface note
------------------------------------

* Credits says that outstanding plus owed plus occupancy equals ``STAGING_DEPTH`` at every edge, but a freed entry adds its credit one edge after the free. The note should say that the occupancy falls one edge after the free, together with the owed count, as the models assume.
* Delivery of a message, Completion, should say at which edge a next message that was dropped before it became current completes, and whether the write port idles for that edge.
* Resets does not say whether ``core_rst_n`` also resets the cores. After a core reset every full bit is set. A thread that was waiting and keeps running would read its old a0 to a7 as ready. A variant of the message model was run in which the reset leaves the threads running, and it failed after 106 states with the assertion "thread read a word that is neither its own message nor its own write". If the cores are not reset with the block, the integration notes need a rule that every thread waits again after a core reset.
* Message link says that a beat for a core that holds no outstanding credit is dropped and flagged. A beat sent without a credit in the cycle of a credit pulse, or in the cycle before it, is accepted, and the no-credit error is then flagged on a later beat that was sent correctly (case 1). The note could say that the error bit does not identify the offending beat.
