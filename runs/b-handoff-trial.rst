b-handoff-trial: revision B's hand-off views from the trial's routed layout
===========================================================================

We ran ``make b-handoff B_HANDOFF_STAGE=route RUN=b-handoff-trial`` at
commit 649a40a on the routed database of the freeze trial (run b-trial-1),
because revision B's final database was not built yet. Release 2.0 runs the
same rule on ``build/b/final``. This run shows that the rule works end to
end and how long it takes. It ran on three cores (``THREADS=3``, with the
layout sessions pinned to the same three cores) with ``make -j2``.

.. list-table:: Layout read
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/b/route/pamlico_tx.def``
     - 483aff0a60a0b5b3d92ecd4212030d9994561ed48a975a603c7871e9ec25ece4
   * - ``build/b/route/pamlico_tx.odb``
     - af1b125d2c43b3420c8db26b5679988b731892b39c138187afc2bfaa4ece84f2

.. list-table:: Run time
   :header-rows: 1

   * - Run
     - Wall time
     - What ran
   * - first
     - 4 min 19 s
     - the trial's DEF merged with the kit's cells, sealed and filled as the
       final stage does (the density fill took 3 min 35 s of it), the views
       session, the three corner sessions, chains, netlist without scan,
       pad table and manifest
   * - second, from an empty hand-off folder
     - 63 s
     - the same without the GDS, which was kept; each corner session took
       about 33 s

On the final layout the GDS comes from ``make b-final``, so the hand-off
itself takes about as long as the second run.

Results
-------

The manifest lists 21 views: the 19 of the releases, the DEF and the
netlist without scan. The second run wrote all 21 byte for byte equal to
the first (the GDS was not rebuilt in it).

- Chains: eight chains of 902 and 903 flops, 7,217 flops in all, 99 flops
  off the chains, as traced from the hand-off netlist.
- Netlist without scan: 7,217 scan flops (SCD and SCE) and 150 clock gates
  (SCE) tied low. Each of the 7,367 enables was first traced back to
  scan_en through buffers and inverters, none of them inverted. Both
  netlists link in the timer with the same 142,274 cells.
- Pad table: 67 of 67 pads in the floorplan's order, die 3,048.96 by
  2,400.30 um, seal ring read from the GDS.
- Timing models: mac_clk has no arc, spi_miso has a rising-edge arc from
  clk_core, and each voltage map gives IOVDD the core voltage of its
  corner, as the hand-off README says.
- Parasitics: the slow file equals the trial's slow extraction byte for
  byte. The typical and fast files differ from the trial's nominal and fast
  files in the last digits of some values (1,418 lines of the typical
  file's difference). Each corner's session extracts again with its own
  libraries loaded, and the extractor reports 963,825 to 963,835 coupling
  capacitances across the three sessions. A session repeats its own file
  exactly: the typical session gave the same file three times, with three
  threads and with two.

Not checked
-----------

The views were not read by the sign-off command. Neither netlist was
simulated, and the netlist without scan is held to the functional mode by
the trace to scan_en alone, not by an equivalence run. The trial's GDS had
no DRC run. The SDC files were read back only in the corner sessions' func
mode. Release 2.0's views are still to be written from the final layout.
