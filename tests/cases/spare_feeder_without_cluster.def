VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 800000 ) ;
COMPONENTS 49 ;
    - u_packet_decoder.state\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 1000000 100000 ) N ;
    - spare_decoder_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1005000 105000 ) N ;
    - spare_decoder_1_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1006000 105000 ) N ;
    - spare_decoder_2_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1007000 105000 ) N ;
    - spare_decoder_3_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1008000 105000 ) N ;
    - u_descriptor_table.slot_valid\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 1200000 100000 ) N ;
    - spare_descriptor_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1205000 105000 ) N ;
    - spare_descriptor_1_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1206000 105000 ) N ;
    - spare_descriptor_2_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1207000 105000 ) N ;
    - spare_descriptor_3_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1208000 105000 ) N ;
    - spare_descriptor_4_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1209000 105000 ) N ;
    - spare_descriptor_5_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1210000 105000 ) N ;
    - spare_descriptor_6_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1211000 105000 ) N ;
    - spare_descriptor_7_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1212000 105000 ) N ;
    - spare_descriptor_8_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1213000 105000 ) N ;
    - spare_descriptor_9_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1214000 105000 ) N ;
    - spare_descriptor_10_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1215000 105000 ) N ;
    - spare_descriptor_11_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1216000 105000 ) N ;
    - u_post_processor.event_user\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 1400000 100000 ) N ;
    - spare_events_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1405000 105000 ) N ;
    - spare_events_1_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1406000 105000 ) N ;
    - spare_events_2_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1407000 105000 ) N ;
    - spare_events_3_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1408000 105000 ) N ;
    - u_post_processor.valid_stages\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 1400000 300000 ) N ;
    - spare_output_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1405000 305000 ) N ;
    - spare_output_1_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1406000 305000 ) N ;
    - spare_output_2_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1407000 305000 ) N ;
    - spare_output_3_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1408000 305000 ) N ;
    - u_ingest_router.state$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 1000000 300000 ) N ;
    - spare_ingest_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1005000 305000 ) N ;
    - spare_ingest_1_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1006000 305000 ) N ;
    - spare_ingest_2_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1007000 305000 ) N ;
    - spare_ingest_3_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 1008000 305000 ) N ;
    - u_feeder0.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 100000 ) N ;
    - u_feeder1.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300000 100000 ) N ;
    - u_feeder2.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 500000 100000 ) N ;
    - u_feeder3.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 700000 100000 ) N ;
    - u_feeder4.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 400000 ) N ;
    - u_feeder5.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300000 400000 ) N ;
    - u_feeder6.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 500000 400000 ) N ;
    - u_feeder7.channel_band_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 700000 400000 ) N ;
    - spare_feeder_0_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 110000 110000 ) N ;
    - spare_feeder_1_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 310000 110000 ) N ;
    - spare_feeder_2_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 510000 110000 ) N ;
    - spare_feeder_3_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 710000 110000 ) N ;
    - spare_feeder_4_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 110000 410000 ) N ;
    - spare_feeder_5_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 310000 410000 ) N ;
    - spare_feeder_6_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 320000 410000 ) N ;
    - spare_feeder_7_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 710000 410000 ) N ;
END COMPONENTS
END DESIGN
