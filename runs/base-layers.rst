Base layers of release 2.0
==========================

Runs: the record from the release build of commit ba2dd65 (``make signoff`` of 2026-12-21 20:10 to 21:36) at 2026-12-21 23:20, the check of the working build at 23:21, the bad starts from 23:21 to 23:23, and a layout at four threads from 23:24 to 23:28.

Release 2.1 is a metal-only ECO, so its metal masks must fit the base layers that were made for release 2.0. The ECO stage starts from 2.0 rebuilt from main, and it stops unless that rebuild matches a record of the release's own layout (design review, row M1). The record is ``flow/base_layers/LEVEL.2.0.tsv``, one text file a level, written by ``scripts/base_layers.py``. Its first line says that it is generated, by which command, and from which build.

The record
----------

Both levels were recorded from the routed DEF and GDS (``pnr/LEVEL/final.def`` and ``final.gds``) in the release run's build folder, BUILD, with::

    make base-layers-record BASE_LAYERS_BUILD=BUILD \
        BASE_LAYERS_SOURCE="the release build of commit ba2dd65 (make signoff, 2026-12-21 20:10-21:36)"

Each record holds, one line each:

- the design's name, units and die area;
- every component of the DEF, fill included, with its master, place, orientation and placement status;
- a digest of each GDS layer and datatype, with its name from the kit's KLayout layer table and its class (metal for Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 with all their datatypes, base for every other layer);
- a digest of the cell hierarchy, with every instance's cell, transformation and name, once for all cells and once without the cells that hold only metal and vias;
- the digests of each GDS cell on each layer that it reaches, so that a difference can be traced to a cell.

The GDS digests are taken from the content, one cell at a time without flattening. A layer's digest covers each cell's shapes on that layer, as polygons in database units, and its instances of the cells that reach the layer. A moved instance therefore changes every layer of its cell, and a new via changes only the metal and via layers. The net names that the GDS carries as properties are left out, and so are the file's time stamps.

=====  ==========  ======  ============  =========  =========  =========  =======
Level  Components  Fill    GDS layers    GDS cells  Instances  Bytes      Time
=====  ==========  ======  ============  =========  =========  =========  =======
Lane   48,275      21,401  34 (10 base)  246        259,921    3,562,196  9.8 s
Top    73,845      53,416  40 (10 base)  371        520,853    5,392,416  16.8 s
=====  ==========  ======  ============  =========  =========  =========  =======

Both records are under 6 MB, so they stay plain text. The base layers in the GDS of both levels are Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, TEXT, Recog (diode) and prBoundary. A second record of the lane came out byte for byte the same, and a record of the top from the working build differed only in its first line, although the GDS files differ in their bytes.

The check of the working build
------------------------------

``make base-layers-check`` compares both levels of ``build/pnr`` with the records. It compares every layer, because the start's metal becomes the metal of release 2.1. With ``BASE_LAYERS_COMPARE=base`` it compares the components, the fill, the base layers and the hierarchy without the metal-only cells, which is the comparison for the ECO layout. Both levels passed, in 27 s together::

    base_layers: hst_lane against flow/base_layers/hst_lane.2.0.tsv (all): cells 26874 of 26874 equal, fill 21401 of 21401 equal, GDS layers 34 of 34 equal, hierarchy equal, 12.4 s
    base_layers: PASS hst_lane
    base_layers: hst_top against flow/base_layers/hst_top.2.0.tsv (all): cells 20429 of 20429 equal, fill 53416 of 53416 equal, GDS layers 40 of 40 equal, hierarchy equal, 13.9 s
    base_layers: PASS hst_top

The release build and the working build routed at eight threads. Both levels were also laid out again at four threads (``make layout PNR_THREADS=4`` into ``build/baselayers/pnr4``, 4 min 17 s). The DEF files came out byte for byte as the release's, and both levels passed the check.

Bad starts
----------

``make base-layers-bad`` builds its inputs from the working build and runs the check on each (1 min 35 s). The first is the top with ``u_dwell/_08850_`` (``sg13g2_xnor2_1``) moved one site east in a copy of its DEF and its GDS. The check failed on that cell alone and on the nine layers of its layout::

    FAIL cell u_dwell/_08850_ moved: 2730240 1538460 N -> 2730720 1538460 N
    FAIL layer Activ.drawing 1/0 changed: hst_top instances differ (73845)
    ...
    FAIL layer prBoundary.boundary 189/4 changed: hst_top instances differ (73845)
    FAIL hierarchy all differs: hst_top instances differ (259088)
    FAIL hierarchy base differs: hst_top instances differ (73845)
    base_layers: FAIL hst_top: cell differences 1, fill differences 0, GDS layers differing 9, hierarchy differs

=============  ======================================  =====================================================
Case           Input                                   What the check printed
=============  ======================================  =====================================================
Moved cell     ``u_dwell/_08850_`` one site east in    the lines above, exit 1
               the DEF and the GDS
Moved shape    one Activ shape of ``sg13g2_xnor2_1``   ``FAIL layer Activ.drawing 1/0 changed:
               10 nm east in the GDS                   sg13g2_xnor2_1 shapes differ (5)``, exit 1
Metal change   one Metal2 wire of the top moved by     ``base_layers: PASS hst_top`` with ``--compare base``,
               a track, one via added in the GDS       and in the masks table ``4 of 40 GDS layers differ
                                                       from the record: Metal2.drawing 10/0,
                                                       TopMetal1.drawing 126/0, TopVia2.drawing 133/0,
                                                       TopMetal2.drawing 134/0``
Stray layer    a GDS with a box on 255/99              ``FAIL GDS ... has layers that the kit's layer table
                                                       does not name: 255/99``, exit 2
Missing GDS    a GDS path with no file                 ``FAIL GDS .../missing.gds is missing``, exit 2
=============  ======================================  =====================================================

By hand, a component with a keyword that the reader does not know, a component without its closing semicolon, a DEF cut short, a missing record and an unset ``PDK_ROOT`` each stopped the check with exit 2.

Not checked
-----------

- No layout of release 2.1 exists yet, so ``make masks-changed`` has run only on the bad starts above.
- The digests rest on the text form that KLayout (0.30.12 here) gives to polygons and transformations. A KLayout release that changes it would fail the check on every layer, and the record would then have to be written again from a build of commit ba2dd65.
- The DEF part reads only the components and die area. Rows, pins, blockages and wiring are compared through the GDS alone.
