Run 07: the frame-count change made metal-only (ECO 2)
======================================================

Release 1.1 changes the specification in two ways (the plan's Changes section): ``FRAME_COUNT``
restarts from 0 at the first frame of each run started from idle, and ``INFO[15:8]`` reads 0x02.
Release 1.0's RTL stays as it is. The change is ``eco/eco2/rtl.patch`` (three files, 10 lines), with
``model.patch`` and ``bench.patch`` for the reference model and the testbench, which make applies
to a copy in ``build/aoa_emulator/eco2/src/``. That copy's synthesis is the netlist that the layout
must equal (``files.synth``), and the configuration's design description names the copy.

The gate patch
--------------

``eco/eco2/gates.txt`` holds the change as 27 gates and 19 moved pins, written against ECO 1's top:

- Each of the 16 ``frame_number`` registers keeps its next value unless a frame starts with
  ``frame_started`` low, which loads 0. The bits are split by place into a west and an east group,
  each with its own ``first_frame`` (``nor2``) and its complement (``or2``), and each bit takes one
  gate of ``nor2b``, ``mux2`` or ``and2``, or a ``nand2`` with an inverter.
- ``frame_started`` now keeps its value only while the sequencer is not idle: a ``nand2b`` forms
  ``state != IDLE`` from ``state[2]`` and an existing ``~(state[1] | state[0])``, and an ``and2``
  gates the register's old feedback.
- The INFO read's select of the constant bits is taken off read-data bit 8 (its gate's input tied
  low through a spare tie) and added to bit 9 with an ``or2``.

``flow/eco/patch.tcl`` mapped each gate onto the nearest unused spare of its cell
(``build/aoa_emulator/eco2/patch.txt``): 12 in cluster 3 west of the frame counter, 9 in cluster 12
east of it, 2 in cluster 10, 2 in cluster 11 by the sequencer, and one ``or2`` in cluster 9 by the
AXI slave. The farthest gate is 233 um from its cells. 68 nets gained or lost a pin and were routed
again.

Routing layers
--------------

Three attempts were made to keep more of the upper masks:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Full layer range for both routers
     - 0 violations; Metal5 and Via4 changed on the patch's own nets (29 changes); TopMetal1,
       TopMetal2 and their vias unchanged
   * - Global and detailed routing limited to Metal2 to Metal3, then to Metal4
     - The detailed router took every wire above the limit as a fault: 53,175 violations with
       Metal3 (stopped), and with Metal4 it rerouted 6,951 nets, TopMetal1 included
   * - Global routing alone limited to Metal4
     - The detailed router still put 31 vias to Metal5 on the patch's nets and moved one neighbour
       on TopMetal1

The first attempt stands. Holding Metal5 would need the other nets' wiring fixed as special wiring
in a separate session from the DEF and the patch's routes spliced back, which was not tried.

Results
-------

The whole sign-off run of ``signoff/aoa_emulator.eco2.toml`` gives ``SIGNOFF PASS``, 32 checks
passed, with the frozen table starting from ECO 1's top DEF and keeping ``base_layers``, ``pins``,
``pin_order``, ``outline`` and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2::

   PASS  equiv        6 of 6 items passed
         pass registers: 2738 of 2738 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  faults       7 of 7 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=79

``make mask-report`` compares ECO 2's GDS with ECO 1's, layer by layer, in the top cell's shapes,
the cells it places and every cell below it:

.. list-table::
   :header-rows: 1

   * - Masks
     - State
   * - Metal1 to Metal5, Via1 to Via4 (9 masks)
     - changed
   * - Activ, GatPoly, Cont, NWell, pSD and every other base layer, TopVia1, TopMetal1, TopVia2,
       TopMetal2
     - unchanged; no cell instance differs, only via instances
   * - The partition's GDS (ECO 1's)
     - unchanged

``make mask-report-case`` runs the same comparison between release 1.0 and ECO 1, where the spares
change the base layers, and reports Activ changed, as it must.

.. list-table::
   :header-rows: 1

   * - Mode and corner, top (ns)
     - Run 06 (ECO 1) setup / hold
     - Run 07 (ECO 2) setup / hold
   * - func slow
     - +0.021 / +0.026
     - +0.021 / +0.026
   * - func typ
     - +0.084 / +0.083
     - +0.084 / +0.084
   * - func fast
     - +0.122 / +0.012
     - +0.122 / +0.016
   * - shift slow
     - +2.673 / +0.171
     - +2.673 / +0.171
   * - shift typ
     - +2.955 / +0.077
     - +2.955 / +0.077
   * - shift fast
     - +3.135 / +0.012
     - +3.135 / +0.016

The lane window, the forwarded-clock spread (424 and 195 ps) and IR drop (0.060%) are as in run 06,
and power on the workload is 92.45 mW.

Function
--------

- The patched bench has 12 runs (22.7 s of simulation at sign-off, against the 40 s limit). The new
  run ``frame_restart`` reads INFO, then FRAME_COUNT at every frame of a first run, through a clear
  and set of ``CONTROL.run`` within one frame, a stop, two idle frame times and a second run with
  segments due at frames 2 and 3. The patched bench fails every run on release 1.0's RTL.
- Seven faults of the new behaviour are planted by the configuration's ``[[fault]]`` entries, and
  each fails the bench: no restart, a restart at the stop (FRAME_COUNT 0 while idle), counting from
  1, counting from 1 only after a run, a restart whenever the core sees ``run`` low, revision 0x01,
  and the revision on bits 23:16.
- The sign-off mutant draw (52 mutants, 96.7% caught overall and 95.0% in control) put no mutant
  on the new lines; the faults above stand for them.
- Coverage is 99.37% of lines and 97.95% of branches.

Checks on release 1.1
---------------------

On ECO 1's partition and ECO 2's top, with extracted parasitics:

- ``make checks``: flat timing (func slow +0.018 setup and +0.022 hold, shift fast hold +0.013),
  lane skew (-9 to +15 ps slow, -6 to +11 ps fast), utilization 51.7% and 49.3%, 8 scan chains of
  256 bits shifted, the four-state reset run on the patched RTL and the pin order all pass, and
  every case still fails as it should (``make check-cases``).
- ``make frame-phase``: RTL and zero-delay gate runs pass, and ``make frame-phase-sdf`` passes at
  both corners with back-annotated delays (below).
- ``make handoff`` and ``make handoff-read``: 0 unmatched objects in 2 modes and 3 corners. The 246
  open outputs of unused spares have no net to annotate and are counted apart;
  ``make handoff-read-case`` renames one SPEF net and is caught.

Back-annotated FRAME alignment
------------------------------

``make frame-phase-sdf`` writes each level's netlist and SDF per corner from its final database
(``scripts/frame_phase_sdf.tcl``) and runs the frame-phase bench with the slow corner's maximum and
the fast corner's minimum delays, timing checks on. The simulator puts no wire delay on a child
module's input port, so the 648 top wires that end on partition pins are added to the partition's
own wires from those ports and written as a third SDF, read last.

.. list-table::
   :header-rows: 1

   * - Corner
     - Annotation
     - Timing-check violations
     - Bench
   * - slow, max
     - top: 21,451 cells, 80,931 paths, 54,164 wires, 49,120 checks, all applied; each partition:
       19,470 cells, 78,181 paths, 52,202 of 52,206 wires (4 under 0.5 ps dropped), 55,564 checks;
       776 boundary wires
     - 291 on synchronizer first stages and 182 while all resets are held, 0 others
     - PASS, tap 0 on the same lane_clk cycle in every lane at all 17 phases and 9 drift frames
   * - fast, min
     - the same counts
     - 108 and 54, 0 others
     - PASS

The figures are from release 1.1's databases; release 1.0's gave the same verdicts. The three cases (a 20 ns FRAME register, a 19.9 ns setup limit, a renamed instance) each
fail. Not modelled: the SDC's 5% derates, a second RC corner, and 14 pairs of negative setup and
hold limits that the simulator could not solve; timing checks count violations but do not drive
X into the registers.

DRC with the kit's extra rules
------------------------------

As a probe outside the release run, ``--only drc`` with ``[decks] extra_rules = true`` in a copy of
``signoff/aoa_emulator.eco2.toml`` checked ECO 2's top GDS::

   PASS  drc          3 of 3 items passed, 7652 s
         note: black boxes, not checked inside: aoa_element (passed in build/signoff/aoa_element.eco1/report.json)
         note: density was not checked

The command ran 862 rules and counted no violation, and none of the nine decks left a marker, in
2 h 8 min while a whole ``make signoff`` and CI shared the machine. The partition is checked as a
black box here; its own sign-off runs the extra rules and passes. Density is not checked.

Not done
--------

- Metal5 and Via4 are not held (above).
