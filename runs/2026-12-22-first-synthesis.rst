First synthesis and the choice of NUM_SERVICES
===============================================

The whole RTL was synthesized flat for the first time at the default of 1,024
services, with area mapping and no buffering, to count cells before any
floorplan was drawn. The count sets ``NUM_SERVICES``.

.. list-table::
   :header-rows: 1

   * - ``NUM_SERVICES``
     - Cells (logic, buffers and ties aside)
     - Flip-flops
     - Clock gates
     - Standard-cell area (um2)
   * - 1,024
     - 53,346
     - 16,264
     - 360
     - 1,190,482
   * - 768
     - 47,146
     - 14,911
     - 320
     - 1,074,426

Both counts are far above the plan's estimate of 31,000 cells. The accepted
range is 768 to 1,024, and 768 comes nearest, so ``NUM_SERVICES`` is 768. The
count stays under the locked ceiling of 62,000 cells.

The gap comes from flip-flops: the plan counted about 7,000, the RTL holds
about 15,000 at 768 services. Beside the 3,072 bitmap bits, the largest
groups are the queue manager (working-port vector, answer FIFOs, enqueue and
free FIFOs, two table pipelines), the table controllers' per-bank command
FIFOs, which keep a full data and mask word for each entry, and the
descriptor pipelines. Trimming the command FIFOs' masks to a short code is
the first candidate if area has to come down before the outline is frozen.

Delay mapping
-------------

The flow's first synthesis script mapped for delay with ABC's buffering
steps. At 1,024 services it gave 130,880 cells, of which 68,924 were
``sg13g2_buf_1``, which would have set the outline from buffers that placement
repair makes anyway. The buffering steps were dropped from the ABC script;
repair after placement buffers only the nets that need it. At 768 services
the flow's synthesis now gives 54,739 cells, 54,662 of them logic (inverters
included), and 14,945 flip-flops.

Not checked here: the count after scan replacement and placement repair,
which the placement record gives.
