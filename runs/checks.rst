.. ============================================================================
.. checks.rst  The project's own measurement scripts on bad input
.. ============================================================================

================================
Measurement scripts on bad input
================================

The flat timing, SLVT share and layout figures of Seagull-DWF are measured
by the project's own scripts in ``scripts/``. Each script was run once on an
input that it must refuse, and each printed FAIL and exited with status 1.
The runs were made before the routed views existed, in a scratch directory
that holds the netlists written from the placed databases of the tile and
the top (``tile_3_place.v``, ``top_3_place.v``) and links to those databases
(``tile_3_place.odb``, ``top_3_place.odb``).

1. Flat timing
==============

``flat_timing.tcl`` was given the placed netlists of both levels but no
parasitics, so the tile's SPEF that it reads by default was missing.

::

    $ TIMING_MODE=func TIMING_CORNER=slow TILE_NETLIST=tile_3_place.v TOP_NETLIST=top_3_place.v \
        TIMING_REPORT=flat_bad.rpt sta -no_splash -threads 3 -exit /work/main/scripts/flat_timing.tcl
    Flat timing of dwf_top, mode func, corner slow
    parasitics: not read
    FAIL  flat timing                   no result   cannot read /work/main/build/flow/dwf_tile/results/asap7/dwf_tile/base/6_final.spef
    FLAT TIMING FAIL (1 missed)
    report: flat_bad.rpt

On the finished top of run 024 the script first read the clock tree's
dummy loads (``clkload*``, 9,196 cells whose outputs are on no net) as
drivers without parasitics and failed every mode and corner. It now counts
a driver on no net apart. Given the top's SPEF in place of the tile's, so
that the tiles' nets carry none, it still fails:

::

    $ TIMING_MODE=func TIMING_CORNER=slow TILE_SPEF=build/flow/dwf_top/results/asap7/dwf_top/base/6_final.spef \
        TIMING_REPORT=/tmp/ft_bad.rpt sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
    Flat timing of dwf_top, mode func, corner slow
    parasitics: not read
    FAIL  flat timing                   no result   1110976 drivers without parasitics and 55664 partly annotated
    FLAT TIMING FAIL (1 missed)
    report: /tmp/ft_bad.rpt

The exit status was 1; with the tile's SPEF the same run reads
``parasitics: 6_final.spef, 6_final.spef on 8 tiles (9196 outputs on no
net)`` and gives its figures.

2. SLVT share
=============

``vt_share.py`` was given the top's netlist without the tile's LEF, so the
eight tile instances had no master to be sized or classed by.

::

    $ openroad -python -exit -threads 1 /work/main/scripts/vt_share.py tile_3_place.v top_3_place.v \
        --report vt_bad.rpt
          level        cells    SLVT  by count  by area   target
    PASS  dwf_tile    140713    8897      6.3%     5.4%   <= 32% by count
    FAIL  top_3_place.v: no LEF for dwf_tile
    VT SHARE FAIL (1 missed)

3. Layout figures
=================

``layout_figures.py`` was given the two databases the wrong way round.

::

    $ openroad -python -exit -threads 1 /work/main/scripts/layout_figures.py \
        --tile top_3_place.odb --top tile_3_place.odb --report layout_bad.rpt
    FAIL  utilisation                 no result   tile database holds dwf_top
    FAIL  channels                    no result   top database holds 0 tiles, expected 8
    LAYOUT FIGURES FAIL (2 missed)

4. Floorplan check, tile keep-out
=================================

The keep-out item of ``check_floorplan.py`` was changed in run 017 to look
for top cells over each tile, now that the channels between the tiles hold
rows. It was given the top's placement of run 017 with one repair buffer
(``place25452``) moved by a scratch script onto tile 5, at (250, 100) um;
the other items read the unchanged databases.

::

    $ openroad -python -exit -threads 1 scripts/check_floorplan.py --config flow/dwf_top/config.mk \
        --results build/flow/dwf_top/results/asap7/dwf_top/base --placed-db 3_place_bad.odb
    PASS  core keep-out                core 1.08 um inside the die, 0 cells outside it
    FAIL  tile keep-out                8 placement blockages, 1 cells over the tiles
    FLOORPLAN CHECK FAIL (1 missed)

The exit status was 1. On the unchanged placement the same item passes
(8 placement blockages, 0 cells over the tiles).
