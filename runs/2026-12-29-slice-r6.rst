Run slice-r6: the slice rebuilt, and the shift mode timing the scan enable
==========================================================================

The build folder of every earlier run was lost when the build machine was replaced, so the
slice was rebuilt from an empty folder with ``make slice-views`` (8 threads, 39 minutes from
synthesis to the views) at commit 080760b, whose slice inputs are those of run slice-r5. The
RTL change after it (commit d2621e1, the read-collision assertion of ``nrc_refdelay``) lies
outside synthesis and leaves the netlist as it is.

Two changes then came to sign-off:

- The shift mode no longer holds ``scan_en`` and ``test_mode`` at 1 (commit b097c54). Held at
  1, ``scan_en`` made every path from its port to the scan flip-flops' SE pins a constant, so
  no mode timed them. Held at 1, ``test_mode`` also made a timer reading the kit's Liberty
  stop the clock at every clock gate on the gate's conditional CLK to GCLK arc.
- The slice bench runs ``test=delay_step``, which fired the old assertion at cycle 17,494.

Scan enable check
-----------------

``flow/scripts/scan_enable_check.tcl`` reads a database with the shift constraints and asks
every scan flip-flop's SE pin for its setup and hold slack (no parasitics).

.. list-table::
   :header-rows: 1

   * - Database
     - Shift constraints
     - Result
   * - placed slice
     - as at 080760b (``scan_en`` and ``test_mode`` at 1)
     - FAIL, 4,473 of 4,473 SE pins untimed, 0 paths from ``scan_en``
   * - placed slice
     - ``scan_en`` free, ``test_mode`` at 1
     - FAIL, 1,323 of 4,473 untimed (the gated flip-flops, for example
       ``u_doppler/run_block[0]``)
   * - placed slice
     - both free (b097c54)
     - PASS, 4,473 timed, worst hold +13.5 ps
   * - routed slice
     - both free
     - PASS, 4,473 timed, worst setup 9,287.5 ps, worst hold +33.2 ps

Sign-off
--------

``signoff run signoff/nrc_slice.toml -j 4`` at commit b097c54 passed every check but
``record``, whose figures had moved with the constraints:

::

    FAIL  record       14 of 16 items passed, 0 s
            fail exceptions: 6, recorded as 8 (within 0.02)
            fail timed_endpoints: 32258, recorded as 27765 (within 555)

The two case analyses that left the shift mode are the two exceptions, and the SE and
clock gate paths are the 4,493 new endpoints. The run with ``--record`` that followed, on the
same inputs, printed SIGNOFF PASS (28 passed, 6 not applicable; ``runs/slice-r6-signoff.txt``),
with coverage at 100% of lines and branches and mutants at 27 of 30 and 17 of 20. Its shift
mode now names a path from ``scan_en`` as the worst setup path at TT and FF
(``scan_en`` to ``g_lane[5].u_lane/tap_out_q[0]$_DFFE_PP_/SE``, +9.27 ns and +9.35 ns); hold
in the shift mode is +11.9 ps at FF, on a functional path.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r5 (``runs/signoff.csv`` before)
     - slice-r6
   * - placed cells (``make slice-figures``)
     - 37,003
     - 37,067
   * - utilization
     - 51.9%
     - 51.9%
   * - setup at SS, every mode
     - +21.0 ps
     - +27.1 ps
   * - hold at FF, every mode
     - +11.3 ps
     - +11.9 ps
   * - timed endpoints
     - 27,765
     - 32,258
   * - timing exceptions
     - 8
     - 6
   * - power
     - 30.7 mW
     - 30.8 mW

On the routed netlist the scan shift passes through every chain (``make slice-scan-shift``,
``SCAN-SHIFT PASS``), the four-state reset simulation passes (``scripts/reset_x_sim.sh --level
slice`` on ``6_final.v``, 22,820 checks, ``RESET-X PASS``), and the density map still fails at 92% in one bin of the Doppler channel
against 85% (``make slice-density``), as listed in ``signoff/pending``.
