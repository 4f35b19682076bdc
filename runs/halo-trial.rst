Partition halo trial
====================

The plan asked for 10 um halos around the SRAMs, and the partition has kept
20 um since its first layout. We ran the partition once with 10 um to see
whether the narrower outline holds, on commit 32372f3, with
``make part-grt MACRO_PLACE_HALO="10 10"`` in a build of its own, and
compared it at global route with the build of the same commit at 20 um.

.. list-table::
   :header-rows: 1

   * - Global route
     - 20 um halos
     - 10 um halos
   * - Outline
     - 936.0 x 1,872.0 um
     - 921.6 x 1,843.2 um
   * - Setup WNS, slow
     - +0.664 ns
     - +0.504 ns
   * - Hold WNS, fast
     - +0.100 ns
     - +0.101 ns
   * - Cells
     - 30,671
     - 31,869
   * - Hold buffers (limit 2%)
     - 3,690 um², 0.58%
     - 17,155 um², 2.65%
   * - Routing resource used; tracks over the adjusted capacity
     - 26.78%; 4
     - 29.42%; 20 on 15 gcell edges

With 10 um the map update logic sits closer to the SRAM pins and the SRAM
clock leads stay about the same, so more SRAM inputs miss hold on short
wires and hold repair adds buffers, past the 2% limit. We keep 20 um in the
partition. The top's four SRAMs keep 10 um. Neither build had a gcell edge
short of tracks. The trial stopped at global route, so nothing past it was
measured.
