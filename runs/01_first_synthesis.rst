First synthesis at full size
============================

Run: ``make synth`` on commit ``c26ed0d`` (the first complete RTL), slow corner
(1.08 V, 125 C), four threads.

Result
------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - rasterizer lanes (8)
     - 68,260
     - 10,144
     - 1,036,892
   * - angle tables
     - 10,951
     - 2,308
     - 191,376
   * - post unit and divider
     - 15,902
     - 3,020
     - 267,456
   * - convolution lanes (8)
     - 13,600
     - 1,120
     - 173,526
   * - accumulation control
     - 7,881
     - 1,551
     - 131,832
   * - RL sequencer, rotator, image output
     - 8,920
     - 1,443
     - 138,513
   * - event input, registers, bridge, AHB-Lite slave
     - 2,520
     - 751
     - 52,718
   * - SRAM wrappers and macros (13)
     - 811
     - 784
     - 1,867,843
   * - total
     - 128,861
     - 21,121
     - 3,860,270

Cells are counted in the unit of the first register that their output reaches, since
names are lost when the netlist is flattened. The synthesis estimate of the layout met
8 ns with 0.15 ns to spare.

Diagnosis
---------

The count is 24% above the plan's 104,000 cells and the flops 41% above its 15,000. Two
causes stand out:

* The column and Gaussian tables are flip-flops with a write enable. The kit has no flop
  with an enable, so each table bit costs a flop and a multiplexer, about a quarter of
  each lane.
* The divider keeps 16 stages of about 104 flops, and the post unit holds four result
  slots and a 320-bit group register.

Decision
--------

We keep LANES = 8, the plan's value. The accumulation control and the sequencer are
written for eight lanes only, so LANES = 4 could not be synthesized. Removing four
rasterizer and four convolution lanes from this count gives an estimate of about 88,000
cells at LANES = 4, which lies nearer the requirements' 105,000 than 128,861 does. The
locked limits give 210,000 as the planned size, and against that figure LANES = 8 is the
nearer. The item stays open in the README.

Inferring clock gates for the table write enables in synthesis cut a lane from about
8,300 to 6,400 cells in a unit trial, but it was not adopted: the inferred gates' test
enable and the larger number of clock sinks were not examined in this run.
