Power by instance
=================

Written by make power-tables (scripts/instance_power.py) from the last whole sign-off of the
base and of the compact derivative in build/signoff/. Each macro draws its own Liberty power at
the workload activity plus the power that the limits add to it (power.macro_mw). Figures are
estimates, since the memories have typical-only views.

Base
----

.. list-table:: Power per instance in the IR-drop analysis (VDD, VSS at 0.7 V)
   :header-rows: 1

   * - Instance
     - Master
     - Added by power.macro_mw (mW)
     - Liberty internal (mW)
     - Liberty switching (mW)
     - Liberty leakage (mW)
     - Analysed (mW)
     - Current at 0.7 V (mA)
   * - ``u_cand.g_bank[0].g_macro[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.034
     - 0.129
     - 8.315
     - 11.878
   * - ``u_cand.g_bank[0].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.034
     - 0.129
     - 8.315
     - 11.879
   * - ``u_cand.g_bank[0].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.028
     - 0.129
     - 8.309
     - 11.870
   * - ``u_cand.g_bank[0].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.022
     - 0.129
     - 8.303
     - 11.861
   * - ``u_cand.g_bank[1].g_macro[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.031
     - 0.129
     - 8.312
     - 11.875
   * - ``u_cand.g_bank[1].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.033
     - 0.129
     - 8.313
     - 11.876
   * - ``u_cand.g_bank[1].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.024
     - 0.129
     - 8.305
     - 11.864
   * - ``u_cand.g_bank[1].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.020
     - 0.129
     - 8.300
     - 11.858
   * - ``u_choice.g_bank[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.002
     - 0.129
     - 8.283
     - 11.833
   * - ``u_choice.g_bank[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.003
     - 0.129
     - 8.284
     - 11.835
   * - ``u_dp.g_window[0].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.193
   * - ``u_dp.g_window[1].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.192
   * - ``u_dp.g_window[2].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.193
   * - ``u_dp.g_window[3].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.192
   * - ``u_dp.g_window[4].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.000
     - 0.129
     - 6.434
     - 9.192
   * - ``u_dp.g_window[5].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.000
     - 0.129
     - 6.434
     - 9.191
   * - ``u_fhist.u_macro_wrap.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.306
     - 0.006
     - 0.129
     - 6.440
     - 9.200
   * - ``u_ghist.u_macro_wrap.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.306
     - 0.003
     - 0.129
     - 6.438
     - 9.198
   * - ``u_huff.u_work0.u_macro``
     - fakeram_256x64
     - 2.000
     - 2.152
     - 0.001
     - 0.129
     - 4.283
     - 6.118
   * - ``u_huff.u_work1.u_macro``
     - fakeram_256x64
     - 2.000
     - 2.153
     - 0.002
     - 0.129
     - 4.284
     - 6.119
   * - standard cells (65,465 with power and 1,360,330 at zero)
     -
     - 0.000
     - 9.212
     - 4.342
     - 0.103
     - 13.657
     - 19.510
   * - total
     -
     - 80.000
     - 69.479
     - 4.590
     - 2.681
     - 156.750
     - 223.928

.. list-table:: Current through the feed points, from the solver's segment currents
   :header-rows: 1

   * - Net
     - Feed points
     - Current (mA)
     - Analysed power over supply (mA)
   * - VDD
     - 42
     - 223.93
     - 223.93
   * - VSS
     - 35
     - 223.93
     - 223.93

Compact derivative
------------------

.. list-table:: Power per instance in the IR-drop analysis (VDD, VSS at 0.7 V)
   :header-rows: 1

   * - Instance
     - Master
     - Added by power.macro_mw (mW)
     - Liberty internal (mW)
     - Liberty switching (mW)
     - Liberty leakage (mW)
     - Analysed (mW)
     - Current at 0.7 V (mA)
   * - ``u_cand.g_bank[0].g_macro[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.038
     - 0.129
     - 8.319
     - 11.884
   * - ``u_cand.g_bank[0].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.042
     - 0.129
     - 8.323
     - 11.890
   * - ``u_cand.g_bank[0].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.033
     - 0.129
     - 8.314
     - 11.877
   * - ``u_cand.g_bank[0].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.024
     - 0.129
     - 8.305
     - 11.864
   * - ``u_cand.g_bank[1].g_macro[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.019
     - 0.129
     - 8.300
     - 11.857
   * - ``u_cand.g_bank[1].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.018
     - 0.129
     - 8.299
     - 11.856
   * - ``u_cand.g_bank[1].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.013
     - 0.129
     - 8.294
     - 11.848
   * - ``u_cand.g_bank[1].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.012
     - 0.129
     - 8.293
     - 11.847
   * - ``u_choice.g_bank[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.007
     - 0.129
     - 8.288
     - 11.840
   * - ``u_choice.g_bank[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.004
     - 0.129
     - 8.284
     - 11.835
   * - ``u_dp.g_window[0].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.193
   * - ``u_dp.g_window[1].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.192
   * - ``u_dp.g_window[2].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.001
     - 0.129
     - 6.435
     - 9.192
   * - ``u_dp.g_window[3].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.000
     - 0.129
     - 6.435
     - 9.192
   * - ``u_dp.g_window[4].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.000
     - 0.129
     - 6.434
     - 9.192
   * - ``u_dp.g_window[5].u_window.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.305
     - 0.000
     - 0.129
     - 6.434
     - 9.191
   * - ``u_fhist.u_macro_wrap.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.306
     - 0.006
     - 0.129
     - 6.441
     - 9.201
   * - ``u_ghist.u_macro_wrap.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.306
     - 0.008
     - 0.129
     - 6.443
     - 9.205
   * - ``u_huff.u_work0.u_macro``
     - fakeram_256x64
     - 2.000
     - 2.152
     - 0.001
     - 0.129
     - 4.283
     - 6.118
   * - ``u_huff.u_work1.u_macro``
     - fakeram_256x64
     - 2.000
     - 2.153
     - 0.002
     - 0.129
     - 4.284
     - 6.120
   * - standard cells (65,013 with power and 175,386 at zero)
     -
     - 0.000
     - 9.211
     - 4.298
     - 0.099
     - 13.608
     - 19.441
   * - total
     -
     - 80.000
     - 69.479
     - 4.529
     - 2.677
     - 156.685
     - 223.835

.. list-table:: Current through the feed points, from the solver's segment currents
   :header-rows: 1

   * - Net
     - Feed points
     - Current (mA)
     - Analysed power over supply (mA)
   * - VDD
     - 30
     - 223.83
     - 223.84
   * - VSS
     - 20
     - 223.83
     - 223.84
