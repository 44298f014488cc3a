Slice ECO rounds and second sign-off
====================================

Run 013 left the slice with 36 pins over the cells' 320 ps slew limit and a testbench that read lookup responses during reset. The ECO script then also ran ``repair_design`` on the extracted wires, ahead of the timing repair, and was run again from the base's routed database (commit e68a71e)::

    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO FLW-9601] Rerouting 120 nets

The new buffers' nets had no parasitics in that session, since the extraction came from before the change, so the setup repair that followed saw them as ideal wires. After routing, the fill write enable's path missed setup again::

    FAIL  electrical   11 of 13 items passed, 158 s
            fail slew/func/SS: 4 pins over; worst u_entries/place3190/A 0.3282 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 160 s
            fail setup/func/SS: -0.007724 ns (at least 0), u_arbiter/slot_fill$_SDFF_PN0_/QN to u_entries/fill_entry_plru[2]$_DFF_P_/D; 2 of 8426 endpoints miss, by 0.01206 ns in all

Every other check of that sign-off run passed, among them gate-level simulation (22 of 22 runs on both netlists, after the testbench change of run 013), structure, DRC, LVS, IR (0.24%), clocks and mutants.

The ECO is therefore run in rounds (``make slice-eco2``). Each round is a flow variant that starts from the previous round's filled database and its extraction, so the second round repairs what the first round's new wires left::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-9601] Rerouting 25 nets

.. list-table::
   :header-rows: 1

   * - figure
     - routed (base)
     - first round
     - first round with slew repair
     - second round
   * - setup WNS at SS (sign-off)
     - -9.9 ps (flow)
     - +25.7 ps
     - -7.7 ps
     - +21.5 ps
   * - hold WNS (sign-off, FF)
     - -3.8 ps (flow)
     - +4.9 ps
     - +2.8 ps
     - +2.7 ps
   * - pins over the slew limit at SS
     - 
     - 36
     - 4
     - 4
   * - nets rerouted
     - 
     - 102
     - 120
     - 25

The second round's sign-off run (commit 621da25, ``--record``) gave::

    SIGNOFF FAIL tlbi_slice (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  electrical   11 of 13 items passed, 132 s
            fail slew/func/SS: 4 pins over; worst u_entries/place3190/A 0.3323 ns (at most 0.32), u_entries/place3186/A 0.3316 ns (at most 0.32)

Setup (+21.5 ps at SS), hold (+2.7 ps at FF), clocks (skew 50.6 ps, port registers within 30.5 ps of the mean), gate-level simulation, equivalence, DRC, LVS, IR (0.24%) and mutants (30 of 30, 20 of 20 in control) pass. The ECO's ``repair_design`` saw these four pins under its 288 ps target on the flow's own extraction, which reads the fill write enable's long M3 wires lighter than sign-off's does. The next round should read sign-off's own parasitics (``build/signoff/tlbi_slice/parasitics``) instead, and is listed in ``signoff/pending``.

Each round's detailed routing walks the whole partition in every pass, although only a few dozen nets changed, so a round takes 40 to 50 minutes on 8 threads.
