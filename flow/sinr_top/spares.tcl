# Spare clusters of the top: region, the cells it centres on, clusters, and
# each cluster's cells by type. Each region centres on the control registers
# that a change would read or replace, not on the arithmetic around them.

set control_kit {SDFHx1 4 INVx1 2 INVx2 1 BUFx2 2 BUFx4 1 HB2xp67 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1
    AO22x1 1 AOI22x1 1 OA21x2 1 XOR2x1 1}

set spare_regions [list \
    decoder {u_packet_decoder.state* u_packet_decoder.user* u_packet_decoder.beat_count*} 4 \
        {SDFHx1 8 INVx1 14 INVx2 6 BUFx2 2 HB2xp67 2 NAND2x1 2 NOR2x1 2 AND3x1 2 NOR3x1 2 AND5x1 8
            AO22x1 2 OA21x2 8} \
    descriptor {u_descriptor_table.*} 12 \
        {SDFHx1 8 INVx1 2 BUFx2 2 HB2xp67 2 NAND2x1 1 NOR2x1 1 AO22x1 1} \
    events {u_post_processor.event_*} 4 \
        {SDFHx1 2 INVx1 2 INVx2 6 BUFx2 2 HB2xp67 2 NAND2x1 1 NOR2x1 1 OR2x2 4 AO22x1 14 AOI22x1 2
            OA222x2 16} \
    output {u_post_processor.u_tag_delay* u_post_processor.u_*zero_delay* u_post_processor.valid_stages*
        u_post_processor.sinr_q* u_post_processor.db_s*} 4 $control_kit \
    ingest {u_ingest_router.*} 4 $control_kit \
    feeder {u_feeder*} 8 $control_kit]
