.. ============================================================================
.. 034_release.rst    Release 1.4, power recovery of both levels
.. ============================================================================

=============================================================
Run 034: release 1.4, power recovered at the same clock
=============================================================

1 Power of release 1.3 by group
===============================

The sign-off power of release 1.3 (run 033, build commit 9c27e7c), broken
down by ``make power-breakdown`` (``scripts/power_breakdown.py``) from the
sign-off runs of its clean clone before any change of release 1.4. The
breakdown reads sign-off's ``power/instances.tsv``, the activity of the
workload and the register files' Liberty views, and fails unless its parts
add up to sign-off's figures within 0.5%. A register file's clock-pin power
is its pin toggles on the workload times the Liberty energy of 1.345 pJ an
edge. The fixed power of the limits (1.5 mW for each 128x64 file, 0.6 mW
for each 32x46 file, 11.1 mW in all) and the files' leakage are counted
apart, since no gate recovers them. Clock tree and clock gates are the
cells whose outputs carry a clock in sign-off's own timing session. Each
tile counts with the power of its own run (1.585 mW). Every figure is at TT
on the workload run, as sign-off computes it.

.. table:: malabo_roi by class (run 033)

   ================================  ==========  =========
   Class                             Power (mW)  Share (%)
   ================================  ==========  =========
   Register-file read clock (rclk)       16.611       17.7
   Register-file write clock (wclk)      11.252       12.0
   Register-file other pins               0.262        0.3
   Register-file fixed power             11.100       11.9
   Register-file leakage                  1.418        1.5
   Clock tree and clock gates             9.609       10.3
   Registers                              8.191        8.8
   Hold buffers                           0.272        0.3
   Spare cells                            0.060        0.1
   Other logic                            9.438       10.1
   Standard-cell leakage                  0.025        0.0
   Tiles (16 x roi_tile)                 25.367       27.1
   Total                                 93.605      100.0
   ================================  ==========  =========

.. table:: malabo_roi by unit (run 033)

   ================  ==========  =========
   Unit              Power (mW)  Share (%)
   ================  ==========  =========
   arbiter                0.059        0.1
   broadcast              0.099        0.1
   broadcast_lane         0.127        0.1
   broadcast_phase        0.348        0.4
   configuration          0.024        0.0
   crossings              0.017        0.0
   engine_gate            0.003        0.0
   errors                 0.012        0.0
   g_column[0]            1.203        1.3
   g_column[1]            0.972        1.0
   g_column[2]            1.005        1.1
   g_column[3]            0.707        0.8
   inner_intake           0.385        0.4
   inner_memory          15.929       17.0
   inner_pack             0.899        1.0
   inputs                 0.013        0.0
   load_phase             0.110        0.1
   load_row               0.303        0.3
   load_rows              1.233        1.3
   outer_intake           0.423        0.5
   outer_memory          24.917       26.6
   outer_write            1.264        1.4
   roi_output             1.069        1.1
   stall_source           0.001        0.0
   top-level logic        1.576        1.7
   clock tree             9.398       10.0
   repair buffers         5.570        6.0
   port buffers           0.241        0.3
   hold buffers           0.272        0.3
   spare cells            0.060        0.1
   fillers and taps       0.000        0.0
   tiles                 25.367       27.1
   Total                 93.605      100.0
   ================  ==========  =========

The register files' clock pins take 27.9 mW, 30% of the top: the read
clocks 16.6 mW and the write clocks 11.3 mW. The inner files' read clocks
toggle 1.21 x 10^9 times a second each, on every inner hit that is
broadcast, so the six of them draw 9.8 mW where one lane's word is used.
The outer files' write clocks toggle 1.43 x 10^9 times a second each, on
every outer write whatever its mask, and their read clocks 1.01 x 10^9
times, on each of the 16 rows of a load whatever its count. These are the
groups that section 2 goes at first. The clock tree and clock gates take
9.6 mW, the registers 8.2 mW, the repair buffers that drive the broadcast
and load buses 5.6 mW, and the hold buffers 0.27 mW. Standard-cell leakage
is 0.025 mW at TT, so a change of flavour would recover almost nothing on
the sign-off figure.

.. table:: roi_tile by class (run 033)

   ================================  ==========  =========
   Class                             Power (mW)  Share (%)
   ================================  ==========  =========
   Register-file read clock (rclk)        0.000        0.0
   Register-file write clock (wclk)       0.000        0.0
   Register-file other pins               0.000        0.0
   Register-file fixed power              0.000        0.0
   Register-file leakage                  0.000        0.0
   Clock tree and clock gates             0.442       27.9
   Registers                              0.462       29.1
   Hold buffers                           0.133        8.4
   Spare cells                            0.029        1.8
   Other logic                            0.510       32.2
   Standard-cell leakage                  0.010        0.7
   Tiles                                  0.000        0.0
   Total                                  1.585      100.0
   ================================  ==========  =========

.. table:: roi_tile by unit (run 033)

   ================  ==========  =========
   Unit              Power (mW)  Share (%)
   ================  ==========  =========
   back                   0.015        0.9
   back_gate              0.001        0.0
   config_registers       0.007        0.5
   fifo                   0.026        1.7
   front_gate             0.003        0.2
   queue                  0.259       16.3
   slots                  0.077        4.9
   top-level logic        0.386       24.3
   clock tree             0.418       26.4
   repair buffers         0.160       10.1
   port buffers           0.072        4.5
   hold buffers           0.133        8.4
   spare cells            0.029        1.8
   fillers and taps       0.000        0.0
   Total                  1.585      100.0
   ================  ==========  =========

The tile draws 1.585 mW: its clock tree and gates 0.44 mW (28%), its
registers 0.46 mW, its hold buffers 0.13 mW and its other logic 0.51 mW.
Its leakage is 0.010 mW at TT.
