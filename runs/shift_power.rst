Shift power and the SRAM enables
================================

The first run of ``make shift-ir`` (layouts of commit 2128e68 with the flow
changes of this round, before b3904eb) failed on VDD.

::

    shift_ir: VDD ... 0.032% + 2.106% = 2.138% (at most 2%) FAIL
    shift_ir: VSS ... 0.029% + 1.910% = 1.938% (at most 2%)

Cause
-----

The shift bench drives random data through every chain with ``scan_en`` and
``test_mode`` high. The registers that drive the macros' enables are scan
flops, so they carried random values too, and the 20 macros were read and
written on most shift edges. Of the design's 126.6 mW of shift power, about
28 mW went into the macros, and almost all of the drop was in the top's grid.

Fix
---

Every enable of the two-port wrappers (``A_MEN``, ``B_MEN`` and both BIST
enables) now also needs ``scan_en`` low (``rtl/common/sram_2p_ctrl.sv``,
commit b3904eb). With ``scan_en`` low the logic is unchanged, which the
equivalence and RTL checks of both sign-off runs show, and capture patterns
still reach the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after (abc55bd)
   * - shift power, each lane
     - 21.2 to 21.8 mW
     - 19.1 to 19.4 mW (SRAMs 0.56 to 0.58 mW)
   * - shift power, top level
     - 40.9 mW
     - 29.0 mW (banks and lane blocks 2.46 mW)
   * - VDD drop at 1.25 times, levels added
     - 2.138%
     - 1.735%
   * - VSS drop at 1.25 times, levels added
     - 1.938%
     - 1.596%

The drop is static, from OpenROAD's grid analysis at the typical corner with
the sign-off feed points. Dynamic drop during shift was not analysed.
