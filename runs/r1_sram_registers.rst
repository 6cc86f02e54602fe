R1: SRAM read registers at their macros
=======================================

In run W1 the placer had left several SRAM capture registers far from their
macro's pins. Capacitance repair then put a buffer on those SRAM outputs, and
lane 0's lower decimator SRAM had its capture registers below the macro,
so its read data ran round the macro's east end through the strip outside
the core. That strip routed only with a Metal2 adjustment of 0.45 at global
route (run F2).

The placement hook now runs a script after global placement that finds, by
query on each macro's pins, every register that captures a macro output
(through repair buffers if there are any) and every register that drives
only macro inputs. It puts each one in the first row past the 20 um halo on
the macro's pin edge, centred above its pin, and leaves the rest to
legalization. The script moved all 252 read-data registers (32 on each
decimator SRAM, 27 on each tile bank, 16 on the gain SRAM). No control
register qualified, because the units' address, data and enable registers
also feed other logic, so the placer keeps them where that logic pulls.
The Metal2 adjustment is back at the flow's 0.65.

The "before" column is W1's routed database, timed again with the present
report script (same extraction and constraints). The "after" column is run
W2, the whole sign-off run at 256be4c, from its flow's timing report.

.. list-table:: Worst read path of each macro type, func mode
   :header-rows: 1

   * - Macro
     - Check
     - W1 (ns)
     - W2 (ns)
   * - tile bank, 1024 x 32
     - setup, slow
     - +1.760, through a buffer
     - +1.690, direct
   * - decimator, 256 x 32
     - setup, slow
     - +2.619, through a buffer
     - +3.818, direct
   * - gain, 256 x 16
     - setup, slow
     - +3.147, through a buffer
     - +4.020, direct
   * - tile bank
     - hold, fast
     - +2.388
     - +2.414
   * - decimator
     - hold, fast
     - +1.682
     - +1.703
   * - gain
     - hold, fast
     - +1.812
     - +1.716

.. list-table:: Routing
   :header-rows: 1

   * - Figure
     - W1
     - W2
   * - buffers between SRAM outputs and their capture registers
     - 121
     - 0
   * - Metal2 adjustment at global route
     - 0.45
     - 0.65 (the flow's)
   * - gcell edges over the adjusted capacity at global route
     - 22, by 22 tracks, none short of tracks
     - 43, by 64 tracks, none short of tracks
   * - detailed route markers
     - 0
     - 0

The W1 global route figure comes from rebuilding W1's flow at 58d0415
(the same cell count and utilization as W1). The higher count in W2 is
against the tighter Metal2 adjustment, and detailed routing cleared it in
the same way.

The tile bank's read path lost 0.07 ns although its buffer is gone: the
tree now clocks the capture register 0.05 ns before its SRAM, where in W1 it
clocked it 0.15 ns after (1.43 ns at the SRAM, 1.58 ns at the register, in
the flow's timing report). That path is still the worst of the design, at 1.69 ns of
slack::

   1.76 ^ u_tile1.g_bank[1].u_sram.u_macro/A_CLK
   9.43 ^ u_tile1.g_bank[1].u_sram.u_macro/A_DOUT[7]
   9.43 ^ u_tile1.g_bank[1].u_sram.read_data[7]$_DFF_P_/D
          (capture clock 11.71, setup 0.33, uncertainty 0.30)
   1.69   slack (MET)

Not done: no useful skew was given to the SRAM clocks, and the SRAM input
paths (address, data, enables) were not compared between the runs.
