.. ----------------------------------------------------------------------
   README.rst
   Layout runs of nuc_engine
   ----------------------------------------------------------------------

======================
nuc_engine layout runs
======================

1. Run table
============

Each row is one stage of one run of the layout stages on the synthesized
netlist that its record names. Slack is the flow's own setup at SS and
hold at FF with the 5% derates and the 28 ps setup and 8 ps hold
uncertainty of the constraints: with ideal clocks at placement, with
propagated clocks from the clock tree on, with placement, global-route or
extracted parasitics as the stage has them. DRC is the detailed router's
marker count. Area is report_design_area after the stage, macros
included. The sign-off command's own figures are in the run records and
in ``signoff.csv``.

The runs so far are listed below.

======  ======  =====  ====  ============  ========  ========  =====  ========  ===  ==========
Run     Cells   Flops  Mode  Stage         WNS (ps)  TNS (ns)  Hold   Overflow  DRC  Area (um2)
======  ======  =====  ====  ============  ========  ========  =====  ========  ===  ==========
pnr-01  74,618  9,139  flow  placement     -824.9    -3,417.5  --     0         --   29,440
pnr-02  67,689  7,552  func  placement     -203.4    -15.9     --     --        --   27,732
pnr-02  67,689  7,552  func  global route  -232.1    -25.8     --     0         --   27,732
pnr-04  63,124  6,836  flow  placement     +39.5     0         --     --        --   26,092
pnr-04  63,124  6,836  flow  global route  +24.3     0         --     0         --   26,092
pnr-03  67,689  7,552  flow  placement     -197.0    -32.3     --     --        --   27,682
pnr-03  67,689  7,552  flow  global route  -226.7    -46.4     --     0         --   27,682
pnr-05  63,034  6,836  flow  placement     +60.7     0         --     --        --   26,060
pnr-05  63,034  6,836  flow  clock tree    +7.3      0         +8.7   --        --   26,602
pnr-05  63,034  6,836  flow  global route  +6.9      0         -1.2   0         --   --
pnr-05  63,034  6,836  flow  routed, fill  +53.8     0         -3.8   --        7    26,606
pnr-06  63,034  6,836  flow  placement     +53.2     0         --     --        --   26,059
pnr-06  63,034  6,836  flow  clock tree    +20.4     0         +6.1   --        --   --
pnr-06  63,034  6,836  flow  global route  +5.3      0         -1.9   0         --   --
pnr-06  63,034  6,836  flow  routed, fill  +63.3     0         -2.3   --        0    --
pnr-07  63,034  6,836  flow  clock tree    +13.0     0         +6.1   --        --   26,573
pnr-07  63,034  6,836  flow  global route  +13.1     0         +1.9   0         --   --
pnr-07  63,034  6,836  flow  routed, fill  +42.5     0         -1.4   --        0    --
pnr-08  63,375  6,945  flow  placement     -3.3      -0.003    --     --        --   26,202
pnr-08  63,375  6,945  flow  clock tree    -15.4     -0.025    -71.7  --        --   26,740
pnr-08  63,375  6,945  flow  global route  -2.5      -0.006    +4.6   0         --   --
pnr-08  63,375  6,945  flow  routed, fill  -6.8      -0.032    -7.2   --        0    26,786
pnr-09  63,375  6,945  flow  placement     -1.4      -0.003    --     --        --   26,237
pnr-09  63,375  6,945  flow  clock tree    +7.6      0         +0.4   --        --   26,689
pnr-09  63,375  6,945  flow  global route  +1.7      0         +6.1   0         --   --
pnr-09  63,375  6,945  flow  routed, fill  +11.5     0         -7.5   --        0    26,699
pnr-10  63,375  6,945  flow  clock tree    +7.3      0         +4.2   --        --   --
pnr-11  63,375  6,945  flow  clock tree    +6.2      0         +4.2   --        --   26,660
pnr-11  63,375  6,945  flow  global route  +2.6      0         -5.3   0         --   --
pnr-11  63,375  6,945  flow  routed, fill  +8.1      0         -23.5  --        0    26,758
pnr-12  63,375  6,945  flow  clock tree    +4.0      0         +6.0   --        --   --
pnr-12  63,375  6,945  flow  global route  +3.2      0         +3.2   0         --   --
pnr-12  63,375  6,945  flow  routed, fill  +13.9     0         -6.5   --        0    26,688
pnr-12  63,375  6,945  func  final         -0.05     0         +5.1   --        0    --
pnr-15  61,991  6,795  flow  clock tree    +7.1      0         +2.0   --        --   25,949
pnr-15  61,991  6,795  flow  global route  -6.4      -0.022    -1.2   0         --   --
pnr-15  61,991  6,795  flow  routed, fill  +22.4     0         +0.1   --        0    26,484
pnr-15  61,991  6,795  func  final         +22.0     0         +4.0   --        0    --
pnr-16  61,991  6,795  flow  global route  -6.3      -0.022    -1.2   0         --   --
pnr-16  61,991  6,795  func  final         +23.6     0         +5.2   --        0    --
pnr-17  61,991  6,795  flow  global route  -10.2     --        +6.1   --        --   --
pnr-18  61,991  6,795  flow  global route  -10.3     --        +6.2   --        --   --
pnr-19  61,991  6,795  flow  clock tree    +6.5      0         +8.8   --        --   --
pnr-19  61,991  6,795  flow  global route  +5.1      0         +6.3   0         --   --
pnr-19  61,991  6,795  flow  routed, fill  +4.1      0         -7.3   --        0    --
pnr-20  61,991  6,795  flow  clock tree    +6.5      0         +8.7   --        --   --
pnr-20  61,991  6,795  flow  global route  -8.0      -0.031    +2.6   0         --   --
pnr-20  61,991  6,795  flow  routed, fill  -0.6      -0.001    -2.4   --        0    --
pnr-20  61,991  6,795  func  final         +6.2      0         +5.0   --        0    --
pnr-21  61,991  6,795  flow  clock tree    +6.5      0         +8.8   --        --   --
pnr-21  61,991  6,795  flow  global route  +5.9      0         +2.8   0         --   --
pnr-21  61,991  6,795  flow  routed, fill  +19.7     0         +0.2   --        0    --
pnr-21  61,991  6,795  func  final         +17.8     0         +1.0   --        0    --
pnr-22  61,991  6,795  flow  clock tree    +8.3      0         +9.9   --        --   --
pnr-22  61,991  6,795  flow  global route  -0.4      -0.0004   +5.9   0         --   --
pnr-22  61,991  6,795  flow  routed, fill  +21.3     0         -8.5   --        0    --
pnr-22  61,991  6,795  func  final         +20.9     0         +3.6   --        0    --
pnr-23  61,991  6,795  flow  clock tree    +8.3      0         +9.9   --        --   --
pnr-23  61,991  6,795  flow  global route  -0.4      -0.0004   +5.9   0         --   --
pnr-23  61,991  6,795  flow  routed, fill  +21.3     0         -8.5   --        0    --
pnr-23  61,991  6,795  func  final         +21.3     0         +5.1   --        0    --
eco-01  62,845  6,840  func  ECO route     -241.6    --        +5.1   --        0    --
eco-02  62,845  6,840  func  ECO route     +20.6     0         +5.1   --        0    --
eco-02  62,845  6,840  func  final         +20.6     0         +5.1   --        0    --
eco-03  62,845  6,840  func  ECO route     +19.6     0         +4.8   --        0    --
eco-03  62,845  6,840  func  final         +19.8     0         +5.7   --        0    --
eco-04  62,845  6,840  func  final         +19.8     0         +5.7   --        0    --
======  ======  =====  ====  ============  ========  ========  =====  ========  ===  ==========

2. Records
==========

The records give the cause, the fix and the figures of each run.

* ``synth_lanes.rst``: first synthesis at one and two lanes.
* ``pnr-01.rst``: first placement of the full netlist, in the flow mode of
  the constraints.
* ``pnr-02.rst``: setup repaired in the functional mode, and the floorplan
  judged at global route.
* ``pnr-03.rst``: back to the flow mode once the constraints cut setup from
  the test inputs, with stage run times.
* ``pnr-04.rst``: one lane with the path fixes, setup met at placement and
  global route.
* ``pnr-05.rst``: first clock tree and detailed route; seven markers at
  the joints of stacked macros.
* ``pnr-06.rst``: stacked macros apart, a clean detailed route and the
  first full sign-off run.
* ``pnr-07.rst``: buffered ports, slew margin and hold pins before the
  route; the sign-off run recorded before pnr-08.
* ``pnr-08.rst``: every RTL register kept in synthesis, a fanout limit,
  and an ECO that repairs and routes; the whole flow from a clean clone,
  and its sign-off run (SIGNOFF OPEN on three items).
* ``pnr-09.rst``: branch clock buffers moved beside their loads; the
  sign-off run recorded in ``signoff.csv``, with one hold miss open.
* repro-01: one netlist and one set of stage stamps in any
  checkout folder, so a copied ``build/`` is used as it is.
* ``pnr-10.rst``: the clock wire estimate calibrated on pnr-09's route,
  a root buffer at the ``core_clk`` pin, and two tree attempts taken
  back, judged at the tree stage.
* ``pnr-11.rst``: two-stage SRAM clock taps, stopped after the first ECO.
* ``pnr-12.rst``: scan chains regrouped by clock leaf (2,245 hold buffers
  after the tree against 3,508), the hold ECO one corner a session, and
  the flow's port budgets and shift sessions brought in line with the
  sign-off.
* ``pnr-15.rst``: the reduced RTL from a clean clone; the chain
  regrouping moved functional loads, and the gate-level runs failed.
* ``pnr-16.rst``: the closure run from a clean clone and release 1.0;
  every sign-off check passes, and the project's clock skew and model
  checks stand open.
* ``pnr-17.rst``: registers on branch nets moved to leaves and stronger
  SRAM taps, stopped after fill (skew with the SRAM pins 94.6 ps).
* ``pnr-18.rst``: SRAM tap moves undone only when no better, and delay
  pads for early SRAMs (skew 55.6 ps after fill); cut off in the ECO.
* ``pnr-19.rst``: the tree stage of pnr-18 from a clean clone on the
  replaced machine, stopped in the ECO (skew 71.1 ps after fill).
* ``pnr-20.rst``: early leaf groups padded against a moving mean; SIGNOFF
  PASS, and the clock check failed on skew 63.3 ps and insertion 406.1 ps.
* ``pnr-21.rst``: the closure run from a clean clone and release 1.0;
  SIGNOFF PASS and every own check passes (skew 50.7 ps, insertion
  390.4 ps).
* ``repro-02.rst``: one netlist in any folder, locale and Yosys install,
  with the pass-through buffers of synthesis in sorted order.
* ``pnr-22.rst``: the new netlist and the one definition of ``shift``
  mode from a clean clone; 28 sign-off checks pass, and ``mutants``
  stopped on a fault of the command and passed when run again.
* ``pnr-23.rst``: release 1.0.1 from a clean clone; SIGNOFF PASS and
  every own check, hold ECO passes (+5.1 ps at FF), late and early
  timing models checked on every port.
* ``views-01.rst``: the models of pnr-23 timed as a block against the
  flat view; every output's clock-to-output up to 3.19 ps early, because
  the writer times the output loads without their SPEF.
* ``views-02.rst``: the views of pnr-23's database written again with the
  writer fixed; every port within 0.005 ps of the flat view.
* ``eco-01.rst``: the target of the step limit ECO (2,562 cells added),
  its proved plan, and a first ECO at synthesis sizes, -241.6 ps at SS.
* ``eco-02.rst``: the ECO with setup repair of the new cells; design
  rules missed on a frozen net with 40 new loads and on a frozen long net
  that the route moved.
* ``eco-03.rst``: the ECO with buffers for new loads and for frozen
  loads near the slew limit; SIGNOFF PASS with 29 checks in the working
  build, 840 cells added and no frozen cell moved.
* ``eco-04.rst``: release 1.1 from a clean clone; both databases signed
  off by one ``make signoff``, then recorded and released; release 1.0.1
  rebuilt to pnr-23's netlist and databases.
