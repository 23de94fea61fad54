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
     - 0.040
     - 0.129
     - 8.320
     - 11.886
   * - ``u_cand.g_bank[0].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.039
     - 0.129
     - 8.320
     - 11.886
   * - ``u_cand.g_bank[0].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.032
     - 0.129
     - 8.312
     - 11.875
   * - ``u_cand.g_bank[0].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.026
     - 0.129
     - 8.307
     - 11.867
   * - ``u_cand.g_bank[1].g_macro[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.028
     - 0.129
     - 8.309
     - 11.869
   * - ``u_cand.g_bank[1].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.027
     - 0.129
     - 8.308
     - 11.869
   * - ``u_cand.g_bank[1].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.018
     - 0.129
     - 8.299
     - 11.856
   * - ``u_cand.g_bank[1].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.016
     - 0.129
     - 8.297
     - 11.853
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
     - 0.004
     - 0.129
     - 8.285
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
     - 0.001
     - 0.129
     - 6.435
     - 9.193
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
     - 0.007
     - 0.129
     - 6.442
     - 9.202
   * - ``u_ghist.u_macro_wrap.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.306
     - 0.005
     - 0.129
     - 6.440
     - 9.200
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
   * - standard cells (65,533 with power and 1,358,942 at zero)
     -
     - 0.000
     - 9.373
     - 4.371
     - 0.100
     - 13.845
     - 19.779
   * - total
     -
     - 80.000
     - 69.641
     - 4.622
     - 2.678
     - 156.941
     - 224.201

.. list-table:: Current through the feed points, from the solver's segment currents
   :header-rows: 1

   * - Net
     - Feed points
     - Current (mA)
     - Analysed power over supply (mA)
   * - VDD
     - 42
     - 224.20
     - 224.20
   * - VSS
     - 35
     - 224.20
     - 224.20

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
     - 0.039
     - 0.129
     - 8.320
     - 11.885
   * - ``u_cand.g_bank[0].g_macro[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.039
     - 0.129
     - 8.320
     - 11.886
   * - ``u_cand.g_bank[0].g_macro[2].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.027
     - 0.129
     - 8.308
     - 11.868
   * - ``u_cand.g_bank[0].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.020
     - 0.129
     - 8.301
     - 11.859
   * - ``u_cand.g_bank[1].g_macro[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.017
     - 0.129
     - 8.298
     - 11.854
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
     - 0.014
     - 0.129
     - 8.295
     - 11.850
   * - ``u_cand.g_bank[1].g_macro[3].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.010
     - 0.129
     - 8.291
     - 11.844
   * - ``u_choice.g_bank[0].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.010
     - 0.129
     - 8.291
     - 11.845
   * - ``u_choice.g_bank[1].u_sram.u_macro``
     - fakeram7_2048x39
     - 6.000
     - 2.152
     - 0.009
     - 0.129
     - 8.290
     - 11.842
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
     - 0.011
     - 0.129
     - 6.445
     - 9.207
   * - ``u_ghist.u_macro_wrap.u_macro``
     - fakeregfile_128x64
     - 2.000
     - 4.306
     - 0.014
     - 0.129
     - 6.449
     - 9.212
   * - ``u_huff.u_work0.u_macro``
     - fakeram_256x64
     - 2.000
     - 2.152
     - 0.001
     - 0.129
     - 4.282
     - 6.118
   * - ``u_huff.u_work1.u_macro``
     - fakeram_256x64
     - 2.000
     - 2.153
     - 0.003
     - 0.129
     - 4.284
     - 6.120
   * - standard cells (65,942 with power and 173,525 at zero)
     -
     - 0.000
     - 9.250
     - 4.459
     - 0.101
     - 13.811
     - 19.729
   * - total
     -
     - 80.000
     - 69.517
     - 4.694
     - 2.679
     - 156.891
     - 224.130

.. list-table:: Current through the feed points, from the solver's segment currents
   :header-rows: 1

   * - Net
     - Feed points
     - Current (mA)
     - Analysed power over supply (mA)
   * - VDD
     - 30
     - 224.13
     - 224.13
   * - VSS
     - 20
     - 224.13
     - 224.13
