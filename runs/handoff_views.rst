Reading the hand-off views
==========================

Run views-1 reads the views that ``make handoff`` wrote from flow-11's final database (the layout of commit
3dfe69d), as chip integration would read them, and sets a few port arcs of the timing views beside the block's
own timing of the same paths. ``runs/handoff_views.tcl`` generated every figure here, in OpenROAD sessions of three
threads:

.. code-block:: sh

   views="VIEWS=build/flow/handoff OUT=build/handoff_views"
   for corner in ss ff; do
     for session in block wrapper; do
       env $views CORNER=$corner SESSION=$session openroad -exit -no_init -threads 3 runs/handoff_views.tcl
     done
     for mode in func shift capture; do
       env $views CORNER=$corner SESSION=mode MODE=$mode openroad -exit -no_init -threads 3 runs/handoff_views.tcl
     done
   done
   for mode in func shift capture; do
     env $views CORNER=ss SESSION=mode MODE=$mode MODE_SDC=constraints/poolet_rxe.$mode.sdc \
       openroad -exit -no_init -threads 3 runs/handoff_views.tcl
   done

The ``wrapper`` session is the integrator's: the kit's technology LEF, the block's LEF and the Liberty of one
corner, and a wrapper of one ``poolet_rxe`` instance whose ports go straight to its own. The ``block`` session
times the block alone from the hand-off netlist, its SPEF and its functional SDC, with the kit's cells and SRAM
views of the same corner. Setup is read at SS and hold at FF, as sign-off reads them.

What make handoff wrote
-----------------------

``make handoff`` rebuilt the hand-off folder in about a minute. It holds the routed database and its DEF, the GDS,
the LEF, the Liberty at SS and FF, the netlist without fill, taps and decaps, the SPEF, and one SDC for each of
func, shift and capture. Each SDC is the committed one as the timer reads it on this layout at both corners, so its
port budgets name the register at the mean clock arrival and it needs none of sign-off's SDC procedures. The
written SDCs carry no comments. The reason for each exception is in ``constraints/`` and in *Poolet-RXE timing
exceptions*.

The abstract and the timing view agree. The LEF macro is 165.456 x 248.130 um with 2,455 pins, the 2,453 signal
pins of the Liberty cell and the two supplies on M9, and every name and direction matches at both corners. The
signal pins lie on M4 and M6 on the west (993 and 198) and east edges (967 and 191), and on M5 and M7 on the
north (19 and 17) and south edges (37 and 31). The wrapper linked and timed in a fresh session at each corner.

Port arcs against the block's own timing
----------------------------------------

Slack in ps. "block" is the block's own timing with the hand-off SDC, first without and then with its port drivers
(``set_driving_cell BUFx4``). "view, aligned" clocks the block's pin at the same time as the outside registers.
"view, balanced" clocks the outside registers later by the view's own insertion delay, the ``max_clock_tree_path``
of the clock pin at a sharp edge: 230.4 ps on ``core_clk`` and 206.3 ps on ``link_clk`` at SS, 144.9 and 131.6 ps
at FF. The last column is the balanced view less the block without drivers.

========================  ====  ========  =========  ========  ========  ========  =========
port                      dir   check     block      block     view      view      view less
                                          no driver  driver    aligned   balanced  block
========================  ====  ========  =========  ========  ========  ========  =========
``fab_in_data[458]``      in    setup SS  +87.7      +63.4     +313.9    +83.5     -4.2
``fab_out_ready``         in    setup SS  +58.9      +47.7     +284.7    +54.3     -4.6
``d2d_rx_header[30]``     in    setup SS  +220.4     +206.7    +422.8    +216.5    -3.9
``d2d_tx_credit``         in    setup SS  +275.9     +265.7    +478.1    +271.8    -4.1
``fab_out_data[250]``     out   setup SS  +76.2      +76.2     -125.4    +105.0    +28.8
``fab_in_ready``          out   setup SS  +129.5     +129.5    -74.8     +155.6    +26.1
``d2d_tx_payload[308]``   out   setup SS  +164.5     +164.5    -17.0     +189.3    +24.8
``d2d_rx_credit``         out   setup SS  +180.1     +180.1    -2.2      +204.1    +24.0
``fab_in_data[458]``      in    hold FF   +62.6      +68.8     -61.6     +83.4     +20.8
``fab_out_ready``         in    hold FF   +28.2      +29.9     -98.8     +46.2     +18.0
``d2d_rx_header[30]``     in    hold FF   +43.1      +46.1     -70.5     +61.1     +18.0
``d2d_tx_credit``         in    hold FF   +18.4      +20.2     -95.2     +36.4     +18.0
``fab_out_data[250]``     out   hold FF   +118.6     +118.6    +256.1    +111.2    -7.4
``fab_in_ready``          out   hold FF   +90.5      +90.5     +226.7    +81.7     -8.8
``d2d_tx_payload[308]``   out   hold FF   +102.5     +102.5    +226.8    +95.3     -7.2
``d2d_rx_credit``         out   hold FF   +92.9      +92.9     +216.7    +85.1     -7.8
========================  ====  ========  =========  ========  ========  ========  =========

Two lines of the printout, for the worst output at SS::

    BLOCK ss fab_out_data[250]    max origin   206.2 undriven    76.2 driven    76.2
        u_fabric_out.fab_out_data[250]$_DFFE_PP_/QN -> fab_out_data[250]
    WRAPPER ss fab_out_data[250]    max aligned  -125.4 balanced   105.0 (insertion 230.38)

None of the eight paths passes through an SRAM. They start or end at flops at the edges, so these figures do not
rest on the SRAMs' typical-only views. Other arcs of the views do: the minimum period of ``core_clk`` (648.4 ps at
SS) and ``link_clk`` (585.3 ps) is set by the worst path inside, and paths into and out of the SRAMs take their
typical view with a 10% derate. Those figures are estimates.

Why they differ
---------------

The block's budgets count from the clock at its registers, not at its pins. Its SDC takes each budget against the
register whose clock arrives nearest the mean of its domain (226.2 ps after the ``core_clk`` pin and 202.3 ps
after ``link_clk`` at SS), as sign-off does. A Liberty arc counts from the block's clock pin and holds the clock
tree inside it. So a chip that clocks the block's pin at the same time as the neighbouring registers gains the
whole insertion delay on every input and loses it on every output: at SS the outputs then miss by up to 125.4 ps
(``fab_out_data[250]``), and at FF the inputs miss hold by up to 98.8 ps (``fab_out_ready``). The chip's tree must
be balanced to the block's sinks, which is what the view's clock-tree arcs are for. The balanced column does that
with one figure a clock.

Balanced, the view and the block agree to within 5 ps on inputs at SS. The view's insertion is its latest sink
(230.4 ps against the block's mean register at 226.2 ps), so its inputs read 4 ps worse. On outputs at SS the view
reads 24 to 29 ps better. The block times an output's budget against the early, derated arrival at its mean
register (206.2 ps on ``core_clk``, against 226.2 ps late), while the wrapper's outside clock has no derate. Those
20 ps and the 4 ps between the view's latest sink and the mean register make 24 ps, and the core outputs read 2 to
5 ps more, which we did not trace. At FF the same effect runs the other way: the inputs' hold reads 18 to 21 ps
better in the view (144.9 ps against the early mean arrival of 124.5 ps on ``core_clk``), and the outputs' 7 to 9
ps worse, where the insertion figures alone give 10 to 12 ps. A chip that times the block from these views must add
its own OCV on the block's clock pins.

The port drivers are the other difference. The views are written without ``set_driving_cell``, so an arc counts
from a sharp edge at the pin. With the driver the block's inputs lose 10 to 24 ps of setup at SS and gain 2 to 6 ps
of hold at FF, and the outputs do not move. At chip level the real driver takes its place.

Notes
-----

- The timing views are of functional mode. The scan ports appear only as the functional constraints leave them:
  ``dft_scan_in``, ``dft_trigger`` and the resets have setup arcs and no hold arcs, ``dft_scan_out`` has arcs on
  ``core_clk``, and ``scan_clk`` and ``dft_test_mode`` have none. Test-mode timing at chip level needs the netlist,
  SPEF and the shift and capture SDCs.
- The layout tool warned, in writing each view, that the model leaves out exceptions with ``-through`` or
  ``-to``. Of the functional exceptions, only the bounds to ``dft_scan_out`` and the crossings between clocks have
  ``-to``. The crossings lie inside the block and make no port arc, so only the ``dft_scan_out`` arcs are timed as
  plain paths, which is tighter than the SDC.
- The GDS holds the twenty SRAMs as empty outlines under the kit's names. The routed database is the layout
  tool's own (``tools/README.rst``), so other tools open the DEF.

The constraints of each mode
----------------------------

The ``mode`` session of the same script reads one hand-off SDC with the hand-off netlist and SPEF, and prints
the worst slack and what ``check_setup`` reports. At the first try every SDC stopped at FF with STA-0115: the
writer had named the slow library in each ``set_driving_cell``, which a session of the fast corner does not load.
``flow/handoff.tcl`` now takes the library name out, and the views were built again (in 62 s), with LEF, Liberty
and netlist the same size to the byte.

=======  ======  ===================================  =========  =========  ===================================
mode     corner  clocks                               setup      hold       ``check_setup``
=======  ======  ===================================  =========  =========  ===================================
func     SS      ``core_clk``, ``link_clk``,          +30.8      +14.2      36 inputs and 32 outputs without
                 ``ring_clk``                                               a budget, 9 unclocked pins, 40
                                                                            unconstrained endpoints
func     FF      as above                             +163.3     +10.2      as above
shift    SS      ``scan_clk``                         +3,290.7   +23.7      1,209 inputs and 1,173 outputs
                                                                            without a budget, 27 unclocked
                                                                            pins, 1,210 unconstrained
                                                                            endpoints
shift    FF      as above                             +3,634.0   +10.2      as above
capture  SS      ``core_clk``, ``link_clk``,          +30.8      +23.7      1,242 inputs and 1,205 outputs
                 ``scan_clk``                                               without a budget, 21,601 register
                                                                            pins with two clocks, 3 unclocked
                                                                            pins, 1,222 unconstrained
                                                                            endpoints
capture  FF      as above                             +180.1     +10.2      as above
=======  ======  ===================================  =========  =========  ===================================

Read the same way at SS, each committed SDC gave the same worst setup slack and the same ``check_setup`` report
to the line. Functional hold differed by 0.5 ps (+13.7 ps committed), since the committed SDC picks its port
reference registers with one corner loaded and the hand-off SDC with both. The ``check_setup`` items are those
of the committed constraints: ports that the mode bounds with ``set_max_delay`` alone, the scan inputs of the
chains' first flops, and the clock multiplexers' flops that a mode leaves without a clock. In capture the timer
carries ``scan_clk`` through the closed scan-side gates to the core and link flops as well. These are the flow's
parasitics, not sign-off's own extraction, so the slack differs from whole-5's by a few ps (+34.3 ps setup,
+10.1 ps hold there).

Not checked
-----------

Only the eight ports in the table were compared, setup at SS and hold at FF. The ring and scan ports were not
compared. The views were not read by a top-level clock tree builder, so whether it honours the clock-tree arcs is
not known.

Released layout (views-2)
-------------------------

views-2 is the same reading, with the same commands, of the views that ``make handoff`` wrote from flow-13's final
database (handoff-13, the layout of release 1.0, with the scan clock tree), run in that layout's clean clone. The
abstract again agrees with both Liberty files, with the same pins on the same layers. The view's insertion is
231.9 ps on ``core_clk`` and 205.2 ps on ``link_clk`` at SS, and 146.3 and 131.0 ps at FF.

========================  ====  ========  =========  ========  ========  ========  =========
port                      dir   check     block      block     view      view      view less
                                          no driver  driver    aligned   balanced  block
========================  ====  ========  =========  ========  ========  ========  =========
``fab_in_data[458]``      in    setup SS  +143.1     +117.8    +369.5    +137.6    -5.5
``fab_out_ready``         in    setup SS  +57.7      +46.5     +283.8    +51.9     -5.8
``d2d_rx_header[30]``     in    setup SS  +219.3     +205.6    +420.5    +215.3    -4.0
``d2d_tx_credit``         in    setup SS  +276.1     +265.9    +477.3    +272.1    -4.0
``fab_out_data[250]``     out   setup SS  +106.9     +106.9    -96.5     +135.3    +28.4
``fab_in_ready``          out   setup SS  +127.4     +127.4    -77.2     +154.7    +27.3
``d2d_tx_payload[308]``   out   setup SS  +163.1     +163.1    -17.6     +187.6    +24.5
``d2d_rx_credit``         out   setup SS  +180.6     +180.6    -1.1      +204.1    +23.5
``fab_in_data[458]``      in    hold FF   +40.5      +46.8     -83.9     +62.4     +21.9
``fab_out_ready``         in    hold FF   +27.9      +29.5     -100.1    +46.1     +18.2
``d2d_rx_header[30]``     in    hold FF   +43.8      +46.7     -69.4     +61.7     +17.9
``d2d_tx_credit``         in    hold FF   +18.8      +20.5     -94.3     +36.7     +17.9
``fab_out_data[250]``     out   hold FF   +109.7     +109.7    +247.0    +100.8    -8.9
``fab_in_ready``          out   hold FF   +91.1      +91.1     +227.5    +81.2     -9.9
``d2d_tx_payload[308]``   out   hold FF   +102.9     +102.9    +226.6    +95.5     -7.4
``d2d_rx_credit``         out   hold FF   +94.9      +94.9     +218.1    +87.1     -7.8
========================  ====  ========  =========  ========  ========  ========  =========

The differences follow views-1 within a few ps, for the reasons given above: balanced inputs within 6 ps at SS,
outputs 23 to 29 ps better, inputs' hold 18 to 22 ps better and outputs' 7 to 10 ps worse at FF. Two paths moved
with the layout (``fab_in_data[458]`` gained 55 ps at SS and ``fab_out_data[250]`` 31 ps), both in the block's own
timing and in the view alike. A chip that clocks the block's pins at the same time as its neighbours misses setup
on the outputs by up to 96.5 ps at SS and hold on the inputs by up to 100.1 ps at FF.

The mode sessions read each hand-off SDC with the hand-off netlist and SPEF: func +27.3 ps setup and +15.2 ps
hold at SS, +162.9 and +10.5 ps at FF; shift +3,348.6 and +24.4 ps at SS, +3,640.9 and +10.5 ps at FF; capture
+27.3 and +24.4 ps at SS, +185.0 and +10.5 ps at FF. The eight ports and the three SDCs were all that views-2
compared; the ring and scan ports were again left out.

Release 1.1 (views-3)
---------------------

views-3 reads the views of release 1.1 back, with the same script and commands as views-1 and views-2 and
``VIEWS=build/eco/handoff``. They were written by ``make eco-handoff HANDOFF_THREADS=3`` (eco-handoff-1, 49 s) at
commit 7b03fef, from the ECO stage's final database. That layout was copied from an earlier build of the same
sources, and make found every stage of the flow and the ECO current. For comparison ``make handoff`` wrote the 1.0
views from the flow's database in the same clone (50 s). The script already takes the view folder as ``VIEWS``, so
it was not changed.

The 1.1 folder holds the same eleven files as 1.0's: database, DEF, GDS, LEF, Liberty at SS and FF, netlist without
fill, taps and decaps (16.6 MB against 16.5 MB), SPEF and the func, shift and capture SDCs. Nothing that 1.0's
hand-off writes is missing. The LEF is the same as 1.0's byte for byte, and the abstract again agrees with both
Liberty files: 165.456 x 248.130 um, 2,455 pins, no mismatch, the same pins on the same layers. The written capture
SDC is the same as 1.0's, and the func and shift SDCs differ from 1.0's in the reference register of their port
budgets only. The register at the mean clock arrival moved as the new flops joined the trees, so the functional
budgets now name ``u_coherence.u_tracker.out_tile[26][31]`` on ``core_clk`` and ``u_flit_pack.stage_header[49]`` on
``link_clk`` (``out_tile[22][31]`` and ``d2d_tx_header[41]`` in 1.0), and the shift budgets
``u_coherence.u_meta_cache.buffer_index[7][0]`` (``l2_count[0]``).

The view's insertion is 231.9 ps on ``core_clk`` and 205.8 ps on ``link_clk`` at SS, and 146.3 and 131.1 ps at FF,
within 0.7 ps of views-2. Slack in ps, with the columns of the first table:

========================  ====  ========  =========  ========  ========  ========  =========
port                      dir   check     block      block     view      view      view less
                                          no driver  driver    aligned   balanced  block
========================  ====  ========  =========  ========  ========  ========  =========
``fab_in_data[458]``      in    setup SS  +142.8     +117.5    +369.3    +137.4    -5.4
``fab_out_ready``         in    setup SS  +57.5      +46.4     +283.8    +51.8     -5.7
``d2d_rx_header[30]``     in    setup SS  +219.2     +205.5    +420.5    +214.7    -4.5
``d2d_tx_credit``         in    setup SS  +276.1     +265.8    +477.3    +271.6    -4.5
``fab_out_data[250]``     out   setup SS  +106.7     +106.7    -96.9     +135.1    +28.4
``fab_in_ready``          out   setup SS  +127.4     +127.4    -77.3     +154.6    +27.2
``d2d_tx_payload[308]``   out   setup SS  +163.2     +163.2    -17.7     +188.1    +24.9
``d2d_rx_credit``         out   setup SS  +181.4     +181.4    -0.4      +205.4    +24.0
``fab_in_data[458]``      in    hold FF   +40.6      +46.9     -83.9     +62.4     +21.8
``fab_out_ready``         in    hold FF   +29.5      +31.1     -95.1     +51.3     +21.8
``d2d_rx_header[30]``     in    hold FF   +43.8      +46.8     -69.4     +61.7     +17.9
``d2d_tx_credit``         in    hold FF   +18.8      +20.6     -94.4     +36.7     +17.9
``fab_out_data[250]``     out   hold FF   +109.8     +109.8    +247.2    +100.9    -8.9
``fab_in_ready``          out   hold FF   +91.1      +91.1     +227.6    +81.2     -9.9
``d2d_tx_payload[308]``   out   hold FF   +102.9     +102.9    +226.6    +95.5     -7.4
``d2d_rx_credit``         out   hold FF   +94.3      +94.3     +217.6    +86.6     -7.7
========================  ====  ========  =========  ========  ========  ========  =========

The new registers sit behind the register blocks and make no port arc, and fifteen of the sixteen rows are within
1.3 ps of views-2 in every column. The exception is the hold of ``fab_out_ready`` at FF. The ECO stage's repair,
which added 310 hold buffers, put one (``hold41515``) in front of ``u_fabric_out.skid_read``, the port's worst hold
endpoint in 1.0. The worst path from the port now ends at ``u_fabric_out.skid_count[0]``, with +29.5 ps in the
block (+27.9 ps to ``skid_read`` in views-2) and +51.3 ps in the balanced view (+46.1 ps). The differences between
view and block follow views-2 within 4 ps, for the reasons given above. A chip that clocks the block's pins at the
same time as its neighbours still misses setup on the outputs by up to 96.9 ps at SS and hold on the inputs by up
to 95.1 ps at FF.

One arc inside the view moved. The minimum period in each Liberty file is the clock's period less the block's
worst internal setup slack, and for ``link_clk`` at SS it rose from 563.7 ps in 1.0's view to 594.6 ps. The link's
worst path is now the new ``SECTOR_CREDIT_WAITS`` counter (``u_link_regs.sector_credit_waits[0]`` to ``[15]``, 18
levels), +30.4 ps in the ECO stage's report. ``core_clk``'s is 649.6 ps (650.7 ps in 1.0's view), from the
``acks_seen`` path at +28.3 ps. At FF the two read 415.6 and 362.9 ps (415.6 and 362.1 ps).

The mode sessions read each hand-off SDC with the hand-off netlist and SPEF:

=======  ======  =========  ========  ===========================
mode     corner  setup      hold      views-2 (setup, hold)
=======  ======  =========  ========  ===========================
func     SS      +28.4      +15.3     +27.3, +15.2
func     FF      +162.8     +10.5     +162.9, +10.5
shift    SS      +3,327.1   +24.4     +3,348.6, +24.4
shift    FF      +3,623.0   +10.5     +3,640.9, +10.5
capture  SS      +28.4      +24.4     +27.3, +24.4
capture  FF      +185.1     +10.5     +185.0, +10.5
=======  ======  =========  ========  ===========================

``check_setup`` reports the same items as in views-2 to the count, but for capture, where 21,681 register pins
have two clocks against 21,601, which are the 80 new flops. Read the same way at SS, each committed SDC gave the
same worst setup slack and the same ``check_setup`` report to the line, and functional hold of +15.0 ps. The
eight ports and the three SDCs were all that views-3 compared. The ring and scan ports were again left out, and
the GDS was not opened.

Release 1.2 (views-4)
---------------------

views-4 reads the views of release 1.2 back with the same script and ``VIEWS=build/spare/handoff``, beside a read of
the 1.1 views written in the same checkout (``make eco-handoff HANDOFF_THREADS=3``). ``make spare-handoff`` wrote
them from spare-3's final database: the same eleven files as 1.1's, and the spare map as ``poolet_rxe_spare_map.csv``
(4,224 lines and a header). The LEF holds the same lines as 1.1's, in another order: the supply pins now come first,
because the final database of the spare stage was read back from its DEF. The capture and shift SDCs are the same as
1.1's byte for byte. The func SDC differs in the reference register of the core clock's port budgets only
(``u_coherence.u_tracker.out_tile[22][31]`` again, as in 1.0), which stands at the same mean arrival. Every port
slack of the four sessions (SS and FF, block and wrapper) is within 0.1 ps of the 1.1 views read in the same way.

Release 2.0 (views-4)
---------------------

views-4 reads back the views that ``make handoff`` wrote from flow-21's final database (handoff-21, 47 s, at
commit 036b120, whose layout files are c594822's), with the same script and the commands of views-1 for the ``ss``
and ``ff`` sessions, ten minutes in all. The folder holds the same eleven files. The abstract agrees with both
Liberty files: 165.456 x 248.130 um, 2,455 LEF pins, 2,453 Liberty pins, no mismatch.

The view's insertion is 265.1 ps on ``core_clk`` and 223.5 ps on ``link_clk`` at SS, and 170.6 and 148.1 ps at FF,
33 and 18 ps more than in views-2 at SS (release 1.0's layout). The cause was not traced; the layout's clock
trees were built again from release 2.0's netlist. The block's budgets take their registers at 251.0 ps (``core_clk``) and 207.7 ps (``link_clk``) at SS.
Slack in ps, with the columns of the first table:

========================  ====  ========  =========  ========  ========  ========  =========
port                      dir   check     block      block     view      view      view less
                                          no driver  driver    aligned   balanced  block
========================  ====  ========  =========  ========  ========  ========  =========
``fab_in_data[458]``      in    setup SS  +189.2     +167.5    +440.2    +175.1    -14.1
``fab_out_ready``         in    setup SS  +33.2      +24.3     +283.8    +18.7     -14.5
``d2d_rx_header[30]``     in    setup SS  +278.9     +268.4    +486.6    +263.1    -15.8
``d2d_tx_credit``         in    setup SS  +209.3     +193.4    +416.9    +193.4    -15.9
``fab_out_data[250]``     out   setup SS  +159.2     +159.2    -69.9     +195.2    +36.0
``fab_in_ready``          out   setup SS  +142.7     +142.7    -85.6     +179.5    +36.8
``d2d_tx_payload[308]``   out   setup SS  +195.3     +195.3    +6.7      +230.2    +34.9
``d2d_rx_credit``         out   setup SS  +212.1     +212.1    +22.5     +246.0    +33.9
``fab_in_data[458]``      in    hold FF   +26.9      +33.5     -110.6    +60.0     +33.1
``fab_out_ready``         in    hold FF   +27.1      +29.0     -115.0    +55.6     +28.5
``d2d_rx_header[30]``     in    hold FF   +19.9      +21.6     -97.3     +50.9     +31.0
``d2d_tx_credit``         in    hold FF   +42.7      +46.2     -74.5     +73.6     +30.9
``fab_out_data[250]``     out   hold FF   +91.5      +91.5     +241.8    +71.2     -20.3
``fab_in_ready``          out   hold FF   +78.9      +78.9     +228.4    +57.7     -21.2
``d2d_tx_payload[308]``   out   hold FF   +92.1      +92.1     +219.5    +71.4     -20.7
``d2d_rx_credit``         out   hold FF   +86.8      +86.8     +213.9    +65.8     -21.0
========================  ====  ========  =========  ========  ========  ========  =========

The pattern is views-1's, with wider gaps. Balanced inputs read 14 to 16 ps worse at SS, the distance between the
view's latest sink and the block's mean register (265.1 against 251.0 ps on ``core_clk``), and outputs 34 to 37 ps
better. At FF the inputs' hold reads 29 to 33 ps better and the outputs' 20 to 21 ps worse. A chip that clocks the
block's pins at the same time as its neighbours misses setup on the outputs by up to 85.6 ps at SS
(``fab_in_ready``) and hold on the inputs by up to 115.0 ps at FF (``fab_out_ready``); balanced to the view's
insertion, every row passes, the least being ``fab_out_ready`` at +18.7 ps of setup at SS.

The mode sessions read each hand-off SDC with the hand-off netlist and SPEF: func +18.5 ps setup and +19.0 ps hold
at SS, +157.9 and +9.7 ps at FF; shift +2,918.0 and +22.6 ps at SS, +3,459.7 and +9.7 ps at FF; capture +18.5 and
+22.6 ps at SS, +157.9 and +9.7 ps at FF. These are the flow's parasitics; whole-9 read +23.1 ps setup and +9.6 ps
hold. The committed SDCs were not read in a mode session this time, and the ring and scan ports were again left
out.
