Run 1 and 2: first placements of the slice
==========================================

The first slice RTL was synthesized with the stock ABC script and RVT and LVT
cells, and placed on the 120 x 210 um floorplan. Placed timing at SS missed by
half a period:

.. code-block:: text

   Worst setup paths of dep_slice at 3_place.odb, SS, OCV and uncertainty
   WNS -508.9 ps, TNS -134549.8 ps
      1    -508.9     50  u_basis.pair_delay$_SDFF_PN0_/QN   u_basis.g_multiplier[0].u_multiplier.high_product[30]$_DFF_P_/D
       -43.37  829.63   library setup time
   Failing endpoints by register
      -508.9     26  u_basis.g_multiplier[0].u_multiplier.high_product
      -455.0     20  u_gain.stage2_low_product
      -403.9     15  u_log.second_product

The worst path started at the one-bit register that selects water or iodine
for the basis multipliers. It fanned out to every operand bit through three
placement buffers (290 ps before the first gate), and the operand multiplexer
sat in the same cycle as the partial products and half of the reduction tree.
At SS a simple gate costs 45 to 65 ps, so 900 ps holds about 15 levels, not
the 20 that the pipeline had been planned for. The gain and log multipliers
missed the same way.

The RTL was reworked so that no stage holds more than one multiplier half:
every multiplier operand is recoded to radix-4 Booth digits in the register
stage before the multiplier, the first multiplier stage registers the product
as a sum and a carry, and the next stage adds them. The log's segment constant
c0 is looked up a stage earlier and the reference is picked a stage early. The
latency stayed at 21 slice registers. Synthesis moved to ABC's area script,
which maps for delay with area recovery and placed 176 ps better than the speed
script on this slice.

Run 2, on that RTL, missed by 95.9 ps. Its worst endpoints were the gain
multiplier's product registers and the basis multipliers:

.. code-block:: text

   WNS -95.9 ps, TNS -23052.5 ps
      1     -95.9     58  u_gain.stage1_gain[1]$_DFF_P_/QN   u_gain.stage2_low_product[31]$_DFF_P_/D
      4     -92.0     48  u_basis.g_multiplier[3].u_multiplier.high_product[6]$_DFF_P_/QN   u_basis.job_total[46]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 1
     - −508.9
     - −134,550
     - 491
   * - 2
     - −95.9
     - −23,053
     - not recorded

The placed standard-cell area of these two runs was not recorded. Run 3 and 4
follow in :doc:`002-trial-synthesis` and :doc:`003-placement-met`.
