Run 20: what the LVS step spent its memory on
=============================================

Sign-off command: ``signoff 1.6d``.

.. note::

   Correction, from runs/22_memory_xor.rst. The statement below that the
   copies drew the kit's geometry rested on shape counts alone, which
   cannot show it. Release 1.1's stream was since run again (its GDS without
   fill, ``d8737a33...``, as recorded), and a per-layer XOR of each memory's
   cell in it against the memory's own GDS, both merged, found no difference
   on any of the 27 layers of any of the three memories, nor in the labels'
   positions. A flat XOR in tiles agreed on Metal1. So the statement holds,
   and is now shown. The text below is left as it was written.

Release 1.1 (runs/19_release.rst) reached no whole-run verdict: the sign-off
command's LVS step outgrew the machine on the filled layout. That record put
it down to the number of the memories' own shapes. This run
counts the memories' shapes by a stated method, traces the LVS step's memory
with probes on copies of release 1.1's filled GDS, finds the cause in the
project's GDS stream, mends it, and runs the LVS and DRC checks on the mended
layout. The release runs that follow are in runs/21_release.rst.

The memories' shapes
--------------------

``make memory-shapes`` (``scripts/memory_shapes.py``) reads each memory's GDS
as the kit ships it and counts, layer by layer, the shapes that the recursive
shape iterator visits from the memory's top cell: every shape of every cell
at every placement, each member of an array once. It then flattens a copy of
the cell (all levels) and counts again; the two counts must agree, and do.
Per memory:

============================ ========= =========== ========== ========== =========
memory                       Activ     GatPoly     Metal1     Metal2     Metal3
============================ ========= =========== ========== ========== =========
RM_IHPSG13_1P_256x64_c2      258,560   208,137     440,953    200,685    79,062
RM_IHPSG13_1P_512x64_c2      505,192   406,508     854,033    378,002    142,838
RM_IHPSG13_1P_512x16_c2      131,204   105,296     222,681    99,596     39,506
five in the macro            1,658,708 1,334,586   2,812,653  1,256,970  483,306
============================ ========= =========== ========== ========== =========

Metal4 holds 43,547 in the five, and no memory draws Metal5 or above. The
five memories hold about 2.8 million Metal1 and 1.26 million Metal2 shapes.
The Metal1 and Metal2 counts given in release 1.1's records were wrong for
the memories' own layouts by a factor of about 500; the method that gave
them is not on record. They come nearer
to what release 1.1's GDS held, below.

Probes of the LVS step
----------------------

``scripts/fill_subset.py`` wrote four copies of release 1.1's filled GDS
(``e9a2d7cc...``), each keeping the filler shapes of one group of layers and
dropping the rest; drawing, cells and memories untouched. For each copy a
copy of the sign-off configuration named that GDS (a test input under
build/, not kept), and ``signoff run ... --only lvs -j 2`` ran with its own
``--out`` under an address-space limit of 20 GB (``ulimit -v``). A watcher
sampled the process's memory every 20 s and, at each 2 GB step, took a
backtrace of every thread, Python and native, with gdb and the
interpreter's gdb extension. Three ran side by side, then the fourth.

============== ============== ================================= =========================================
fill kept      filler shapes  growth                            end
============== ============== ================================= =========================================
Activ          5,872          from 1.4 GB at 27 min, 14.6 GB    ERROR lvs, ``std::bad_alloc in
                              3 min later                       Region.insert``, at 35 min
Metal1         21,153         from 1.4 GB at 27 min, 14.7 GB    ERROR lvs, the same, at 36 min
                              2 min later
Metal2 to      237,246        from 1.5 GB at 32 min, 14.8 GB    ERROR lvs, the same, at 36 min
Metal4                        4 min later
Metal5 and     112,653        none: at most 1.75 GB             PASS lvs, 12 of 12 items, in 1,512 s
TopMetal1
============== ============== ================================= =========================================

Each of the first three grew at the same point of the step, by 3 to 5 GB a
minute, until an allocation failed at the 20 GB limit (about 15.5 GB of
address space was in use; the failed request was a doubling of one vector).
Every backtrace from 2 GB up, in all three, shows the same Python frames::

    File "/opt/signoff/signoff/checks/decks.py", line 154, in _region
      region.insert(cell.begin_shapes_rec(layer))
    File "/opt/signoff/signoff/checks/decks.py", line 632, in _lvs_layout
      top.shapes(layer).insert(fill.interacting(_region(layout.cell(f"{top.name}_as_read"), layer) + stream.loose(layer)))
    File "/opt/signoff/signoff/checks/decks.py", line 697, in _connections

and, in the native frames of the same thread::

    std::vector<db::polygon<int>>::_M_realloc_append
    db::Shapes::insert<db::polygon<int>>
    db::FlatRegion::do_insert
    db::MutableRegion::insert<db::complex_trans<int,int,double>>
    gsi::ExtMethodVoid1<db::Region, db::RecursiveShapeIterator>::call

For each layer that carries fill, the LVS step keeps the filler shapes that
touch drawing of that layer; to find them it reads the whole layer of the
layout as streamed, every cell at every placement, into one flat region.
That read is what grew. The fill only sets it off: the Activ copy, with
5,872 filler shapes, grew like the Metal2 to Metal4 copy with 237,246.

What the flat read holds. ``scripts/memory_shapes.py --expand`` works out,
through the hierarchy and without flattening, how many shapes a flat read of
each layer takes, for the top cell and for each memory's cell:

========= ============================ ===================== ======================
layer     release 1.1's GDS, top cell  its 512x64 memory     mended GDS, top cell
========= ============================ ===================== ======================
Activ     324,721,845                  117,801,102           2,161,517
Metal1    471,488,869                  171,041,218           3,459,550
Metal2    148,223,501                  53,623,042            1,779,749
Metal3    22,686,291                   8,082,664             798,109
Metal4    240,297                      38,402                150,724
Metal5    64,339                       0                     64,339
========= ============================ ===================== ======================

In release 1.1's GDS each memory's cell held 97 (256x64), 192 (512x16) or
200 (512x64) times the Metal1 of its own layout; on Metal5 and above, where
no memory draws, the counts are the same before and after. The copies are
the project's: the GDS stream reads the standard cells' and the three
memories' GDS files into one layout, and a cell whose name an earlier file
gave is added to, not replaced. The three memories share 85 cell names
(bit cells, decoders, drivers, vias), with the same shapes in each file, and
in 23 of them the cells placed inside bear other names from one file to the
next; each shared cell took in the
shapes and placements of all three files, so the placements multiplied down
the hierarchy (``RM_IHPSG13_1P_BITKIT_16x2_SRAM`` placed 60 cells where the
kit's 256x64 places 20). The layout's geometry was the kit's, drawn many
times over on the same spots, which is why the decks found no marker.

So the growth is named: every layer that the memories draw (Activ, GatPoly,
Cont, Metal1 to Metal4, and the vias between), the memories' own shapes
placed 97 to 200 times over by the project's GDS stream, read flat by the
LVS step's search for fill that touches drawing. The same copies explain
the other figures of runs/18 and 19:

- the DRC step's preparation, which took a memory's whole layer merged
  where anything lay within 3 um of it: 46 GB on Metal1 in the first
  release run of 1.1, and 28.3 GB and about 90 minutes on Metal2 to Metal4
  in the second;
- the kit's density deck read Activ at 49.85%, GatPoly at 125% and Metal1
  at 89.97%: it added up the memories' stacked copies. The ``tool:`` row
  that blamed the deck's deep mode was wrong; on the mended GDS the deck
  reads every layer as ``make density`` does (below).

The fourth probe, with the fill of Metal5 and TopMetal1 only, layers that
no memory draws, did not grow past 1.75 GB, and the LVS step passed on that
copy of release 1.1's GDS: 12 of 12 items, the filler shapes of both layers
judged to touch no drawing. The growth follows the layers the memories draw,
not the amount of fill (Metal5 and TopMetal1 carry 112,653 filler shapes,
twenty times the Activ copy's).

The mend
--------

Commit ``7c6cd5f``. ``scripts/memory_gds.py`` writes each memory's GDS for
the stream with a name of its own for every inner cell that another memory
or the standard cells already name (``NAME_512x64``, ``NAME_512x16``); the
top cells and every shape stay as the kit draws them, and the stream reads
these copies. ``make memory-gds-check``, now one of the own checks of
``make signoff``, holds each memory's cell in the macro's GDS to the
memory's own GDS, layer by layer, stopping a count as soon as it runs past;
its fault copy reads the memories into one layout as the old stream did,
and fails on 30 layer counts. On the mended GDS all 42 counts agree.

Metal1 fill again keeps 1.0 um from the memories, like Metal2 to Metal4;
release 1.1's 4.0 um kept the DRC step away from copies that are gone.
Metal1 fill grows from 21,153 to 23,885 shapes (2.13% to 2.67% of the
outline), and Metal1 meets its 38% target again. Nothing else in the
layout changed: the final DEF is release 1.1's (``05b0d7b9...``), and the
filled GDS is ``a11916d4...``.

``make density`` on the mended GDS, with the kit's rules and the design's
targets (doc/floorplan.rst, Fill), against release 1.1::

    layer        global %   1.1     window min %  1.1    window max %
    Activ          37.44   37.44       35.61     35.61      38.69
    GatPoly        23.02   23.02       19.67     19.67      23.91
    Metal1         38.40   37.86       37.60     36.86      38.66
    Metal2         35.94   35.94       27.78     27.78      37.40
    Metal3         37.02   37.02       29.12     29.12      39.25
    Metal4         41.25   41.25       32.45     32.45      44.36
    Metal5         48.47   48.47       36.18     36.18      58.16
    TopMetal1      34.19   34.19       30.08     30.08      35.16
    TopMetal2       0.00    0.00        0.00      0.00       0.00

Every margin of release 1.1 holds, and Metal1's grows.

LVS and DRC of the mended layout
--------------------------------

On the working build of ``7c6cd5f``, each with its own ``--out``, four
cores, side by side, under the same kind of limit (20 and 24 GB)::

    PASS  lvs          12 of 12 items passed, 316 s
    OPEN  drc          3 of 4 items passed, 523 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
              [open: tool: ...]
            note: nothing fails under the pending row suleja_cas:drc:rule/M1.k in
              signoff 1.6d: remove the row if its fault is mended

(the LVS run also noted that nothing failed under ``suleja_cas:lvs``). The
sign-off process peaked at 2.4 GB in LVS and 1.8 GB in DRC, against over
15 GB at the limit before. The density deck's own report now gives::

    Activ      Density % = 37.44%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.02%  [Min = 15.00%]
    Metal1     Density % = 38.40%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 35.94%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.02%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 41.25%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.47%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 34.19%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

the same figures as ``make density`` to the hundredth. Both ``tool:`` rows,
``suleja_cas:lvs`` and ``suleja_cas:drc:rule/M1.k``, leave signoff/pending
(commit ``e01f8da``); TopMetal2's chip-wide minimum stays. The sign-off LVS
of the layout without fill (``make lvs-unfilled``), which stood in for the
LVS step, leaves ``make signoff``; ``make fill-isolation`` stays.

A verdict under a memory limit
------------------------------

The probes show what the command does when a step's allocation fails under
an address-space limit: it ends that check as an error with the
allocation's message, and the run goes on to its verdict::

    ERROR lvs          3 of 4 items passed, 2126 s
            error run: signoff itself failed (RuntimeError('std::bad_alloc in Region.insert'));
              see .../lvs.traceback
    SIGNOFF FAIL activ (not signed off): 0 passed; failed: lvs; not run: ...

``make signoff`` therefore runs the command under a limit of 40 GB
(``SIGNOFF_MEMORY_GB``): above the largest peaks measured, 31 GB for a whole
run of the layout without fill (runs/16_release.rst) and 28.3 GB for the
DRC step's preparation of release 1.1's filled layout, and below the
machine's 47 GB. A step that outgrows it fails its own check, and the run
still ends in a verdict. With the mend, no step came near it
(runs/21_release.rst).
