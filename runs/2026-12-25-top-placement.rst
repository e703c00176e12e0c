Top placement
=============

Runs ``top-first`` to ``top-r5``, the top with the eight slices as hardened blocks, 4 to 5
threads. Each slice is seen through views cut from its placed database.

The first placement missed setup by 1,256 ps. One flip-flop in the merge drove ``res_drop``
to all eight slices across about 700 um, and the merge's take logic used ``frame_end``
straight from the ingress in the west column::

   g_slice[4].u_slice/res_drop (nrc_slice)  688.34 1944.43 -1256.09 (VIOLATED)
   u_merge/g_link[6].u_link_slice/u_skid_gate/u_icg/ENA  852.27 1755.03 -902.77 (VIOLATED)

The RTL then gave every slice control two register stages of its own, and carried the frame
end, the frame slots and the status through register stages. Synthesis still merged the
per-slice stages into one register, because a ``keep`` on a signal does not stop it, so the
flow marks them (``top_keep.tcl``). Placement left each chain's stages at one end of the chain,
so ``top_stages.tcl`` spreads them along their paths. Timing repair after placement used the
flow's SDC, in which the free scan enable made about 6,000 false misses, and now uses the
functional SDC.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - top-first
     - first placement
     - -1256.1
     - -204,044
   * - top-r1
     - register stages in the RTL, repair after placement
     - -512.3
     - -96,473
   * - top-r2
     - kept stage registers, stage placement, repair on the functional SDC
     - -245.2
     - -9,842
   * - top-r3
     - stage placement weighted by loads, scan chains ending near their ports
     - -284.8
     - -11,959
   * - top-r4
     - core ``scan_out`` pins above the east column
     - -216.4
     - -3,525

After ``top-r4`` the worst endpoint was slice 4's ``scan_in[2]`` (-216.4 ps), on the scan hop
from slice 3 to slice 4 across the die, and next the ingress's frame slots (-48.0 ps), reset
from the one functional reset register whose 569 loads lay 750 um apart. The top's own logic
had 31,426 placed cells, 25,631 without buffers, over the 24,000 planned in the limits.

The RTL then gave the ingress, the detection path and each strip link its own copy of the
functional reset, and chained the scan through the north row west to east and back through
the south row east to west. Run ``top-r5`` is the placement with these changes.

Not checked in these runs: hold at FF after ``top-r3``, the clock tree and routing.
