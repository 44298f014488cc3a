Release run of commit aac39f0 (release 1.1)
============================================

``make signoff SIGNOFF_FLAGS=--release`` was run once in a fresh clone of commit aac39f0, with an empty build folder of its own. It ran all 29 steps in 3 hours 24 minutes (15:13 to 18:37 by the step log), and every step exited 0. No step was run by hand afterwards. CI (``.ci/run``) ran beside it once, in another fresh clone of the same commit, and passed in 1,031 s. ``signoff/pending`` was empty. The command's lines::

    SIGNOFF PASS tlbi_root: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlbi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tlbi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is declared on this run. Its commit differs from run 037's top (commit d3e5228) in documents alone, and its partitions come from the same flow inputs as run 035's. Every figure of the three sign-off reports equals those of run 035 (slice and root) and run 037 (top), apart from the bench's run times. So do flat timing at SS, FF and TT, the model compare's whole table, the IR split and the target checks. The top's ECO route stopped once on DRT-1231 at ``u_fill_station/g_station[3].u_station/out_data[78]$_DFFE_PP_/SE``, as in run 037, and its second session routed clean (2,912, 70, 42 and 0 violations).

``make handoff`` found the slice's GDS (dates zeroed), LEF, Liberty at SS, TT and FF and netlist the same as release 1.0's, and the top's pin table the same as release 1.0's in every edge, order and x position::

    handoff: tlbi_slice/tlbi_slice.gds: same as release 1.0
    handoff: tlbi_top/tlbi_top_pins.txt: same as release 1.0
    handoff: 44 views, 497 MB, listed in build/handoff/MANIFEST

The routed pictures of the slice and the top made again from this build have the same pixels as the committed ones. The root's routed picture and the three placed pictures in the repository came from earlier builds (run 034 and before) and were replaced with those of this build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 032)
     - release 1.1 (run 038)
   * - steps passed
     - 28 of 28
     - 29 of 29
   * - verdicts, slice, root, top
     - PASS, PASS, PASS
     - PASS, PASS, PASS
   * - die and aspect (goals)
     - 350.37 x 333.37 um, 116,802 um2, 1.051
     - 350.37 x 314.47 um, 110,180 um2, 1.114
   * - setup at SS, slice, root, top
     - +10.0, +144.2, +29.6 ps
     - +10.0, +195.0, +7.05 ps
   * - hold at FF, slice, root, top
     - +4.8, +4.4, +10.4 ps
     - +4.8, +7.1, +8.57 ps
   * - flat timing, func setup at SS and hold at FF
     - +10.0, +5.1 ps
     - +10.0, +1.3 ps
   * - flat timing at TT, setup and hold
     - +160.3, +13.4 ps
     - +173.5, +14.1 ps
   * - top's port registers from their mean, SS (limit 50 ps)
     - 14.7 ps
     - 48.7 ps
   * - IR, top grid VDD, VSS, VDDA, VSSA
     - 1.37%, 1.24%, 0.83%, 0.76%
     - 1.40%, 1.24%, 0.99%, 0.74%
   * - IR summed, with a slice and with the root
     - 1.61%, 1.71%
     - 1.63%, 1.73%
   * - top's power at TT
     - 277.44 mW
     - 277.13 mW
   * - routed cells, slice, root, top
     - 25,792, 16,787, 15,317
     - 25,792, 16,648, 15,531
   * - top model compare
     - 64 rows, 0 failures
     - 64 rows, 0 failures
   * - hand-off folder
     - 44 views, 506 MB
     - 44 views, 497 MB
   * - mutants, slice, root with the subsystem bench, top
     - 30 and 20, 29 and 19, 29 and 20
     - 30 and 20, 29 and 19, 29 and 20
   * - duration
     - 2 h 53 min
     - 3 h 24 min, CI beside it for 17 min

Still unchecked or unmet at this run, as the README lists: the command counts three surviving mutants (at the top the SYNC tracker's ``pending`` stuck at 1, at the root ``decode_walk`` and the sender's ``tree_valid``), DRC runs on 231 of the top's 1,152 windows and LVS traces metal to the cells' pins, and the SRAM and register-file views are typical only, so every timing figure that rests on them is an estimate. The top's port registers stand 48.7 ps from their mean at SS against the 50 ps limit, and the stations of slices 1 and 2 are not held in the spine. ``make proof-slice-sync-ack`` and ``make proof-root-credit`` are not steps of ``make signoff`` and were not run here.
