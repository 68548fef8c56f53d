# spares that the metal fix of release 1.3 takes, as the stage found them by query (doc/metal_fix.rst)
spare_g84_oai21_0
spare_g84_xnor2_0
spare_g84_inv_1
spare_g84_nand2_0
spare_g84_aoi21_0
spare_g84_inv_0
spare_g84_ao22_0
