# Spare clusters of the tile: region, its cells, clusters, and each
# cluster's cells by type

set tile_kit {SDFHx1 4 INVx1 2 INVx2 1 BUFx2 2 BUFx4 1 HB2xp67 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1
    AO22x1 1 AOI22x1 1 OA21x2 1 XOR2x1 2}

set spare_regions [list \
    accumulator {u_accumulator* u_sums*} 3 $tile_kit \
    product {u_product*} 3 $tile_kit \
    control {u_operands* u_results* u_power*} 2 $tile_kit]
