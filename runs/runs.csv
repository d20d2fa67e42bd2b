run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
ems_port_place_01,ems_port,place,0.0,0.0,32.2,,,2305.1,10547,e1c9252
ems_port_place_02,ems_port,place,0.0,0.0,32.2,,,2330.6,10605,e1c9252
ems_port_place_03,ems_port,place,0.0,0.0,32.2,,,2331.2,10605,e1c9252
ems_port_place_04,ems_port,place,0.0,0.0,32.8,,,2332.2,10613,e1c9252
ems_port_place_05,ems_port,place,0.0,0.0,32.1,,,2508.8,11205,e1c9252
ems_floorplan_01,ems,pdn,,,,,,,,2da7176
ems_early_01,ems,early,,,,,,,,2da7176
ems_place_01,ems,place,-132.5,-29168.2,-78.5,,,8522.5,51543,2da7176
ems_place_02,ems,place,-133.2,-28744.6,-54.3,31328,,8573.0,51386,2da7176
ems_place_03,ems,place,-132.5,-28629.3,-73.7,29226,,8734.9,53139,2da7176
ems_place_04,ems,place,-131.4,-52085.1,-73.2,,,9594.2,57674,2da7176
ems_place_05,ems,place,-131.8,-58157.5,-73.7,,,9580.3,57487,2da7176
ems_place_06,ems,place,-115.6,-7266.0,11.8,,,9676.3,57773,788b102
ems_place_07,ems,place,0.0,0.0,11.6,,,9707.3,58149,97d12e9
ems_port_signoff_01,ems_port,signoff,0.0,0.0,6.1,0,0,2766.3,12728,d5210bf
ems_place_08,ems,place,-104.5,-22864.0,11.6,,,9761.5,58477,f1683e1
ems_place_09,ems,place,-6.2,-6.2,11.9,,,9703.3,57941,25d1050
ems_place_10,ems,place,0.0,0.0,9.9,,,9770.6,57889,f5b15b1
ems_place_11,ems,place,0.0,0.0,11.6,,,9774.7,58242,580347e
ems_groute_02,ems,groute,0.0,0.0,11.6,0,,9774.7,58242,580347e
ems_cts_03,ems,cts,-7.2,-7.8,-162.8,,,10645.9,73488,580347e
ems_cts_04,ems,cts,3.0,0.0,5.3,,,10303.4,68788,8633804
ems_route_01,ems,groute,-20.4,-394.5,-9.9,0,,10445.1,70117,8633804
ems_place_12,ems,place,0.0,0.0,9.8,,,9746.5,57827,e095619
ems_cts_05,ems,cts,14.8,0.0,4.9,,,10289.6,68356,eebf1cd
ems_cts_06,ems,cts,15.1,0.0,6.6,,,10263.2,67969,a76eb9c
ems_route_02,ems,groute,-305.7,-14529.2,1.3,0,,10428.7,69182,eebf1cd
ems_route_04,ems,groute,-75.8,-316.4,-13.8,0,,10441.0,69374,721c677
ems_route_05,ems,route,-126.7,-2362.8,-11.4,0,23074,10441.0,69374,8656083
ems_signoff_01,ems,signoff,-126.7,-2362.8,-264.1,0,23074,10441.0,69374,8656083
ems_place_13,ems,place,0.0,0.0,11.7,0,,9841.9,58468,8656083
ems_route_06,ems,route,-106.2,-3645.6,-10.6,0,13790,10416.1,68430,ce14243
ems_route_07,ems,groute,-283.7,-8270.4,-0.2,1,,10686.5,70791,4ce8d02
ems_signoff_02,ems,signoff,-97.5,-4615.0,-241.2,0,13655,10412.5,68455,bce38cc
ems_band_01,ems,place,0.0,0.0,11.7,,,9963.7,59552,b48e00a
ems_route_09,ems,groute,,,,14,,10599.9,70686,24faff1
ems_route_08,ems,groute,-33.8,-196.1,-3.0,0,,10633.4,70400,d530c8f
ems_route_08,ems,route,,,,0,6,10633.4,70400,d530c8f
ems_port_release_01,ems_port,signoff,0.0,0.0,6.1,0,0,2733.9,,4d5dbc4
ems_route_10,ems,place,0.0,0.0,11.7,,,9965.7,59564,f0f413f
ems_route_10,ems,cts,14.6,0.0,1.2,,,10621.2,70352,f0f413f
ems_route_10,ems,groute,-28.3,-62.0,-3.7,0,,10687.5,70915,f0f413f
ems_route_10,ems,route,,,,0,0,10687.5,70915,4de3a34
ems_route_10,ems,eco_shift,,,8.0,,0,10700.7,71096,713992f
ems_route_10,ems,final,-956.1,-208941.9,-1.0,,30,10733.5,71490,713992f
ems_eco_01,ems,eco_shift,,,2.9,,0,10700.7,71096,cb3ca36
ems_cts_07,ems,cts,14.8,0.0,4.2,,,10584.4,70133,07ef61a
ems_cts_07,ems,groute,-82.1,-794.5,-10.7,0,,10669.1,71019,07ef61a
ems_eco_02,ems,eco,,,,,,,,cb3ca36
ems_signoff_03,ems,final,-91.5,-10097.5,-3.7,,0,10700.7,71096,07ef61a
ems_eco_03,ems,eco_groute,-18.6,-26.2,0.7,0,,10810.3,71652,4bb8596
ems_eco_03,ems,eco,-62.0,-658.8,-18.5,,0,10810.3,71652,4bb8596
ems_signoff_04,ems,final,-62.0,-643.9,-16.6,,0,10810.3,71652,4bb8596
ems_eco_04,ems,eco_post_shift,-62.4,-678.6,2.8,,0,10820.9,71797,5e93b96
ems_eco_04,ems,eco_post_func_slew_buffers,-494.4,-11194.6,0.0,,0,10838.7,71869,5e93b96
ems_eco_04,ems,eco_post_func,-25.3,-113.4,0.8,,0,10822.0,71809,54cef20
ems_signoff_05,ems,final,-25.3,-113.4,1.6,,0,10822.0,71809,54cef20
ems_eco_05,ems,eco_post_func_clock_and_slew,-108.2,-691.4,-15.0,,0,10828.7,71814,e42f81a (edited)
ems_eco_05,ems,eco_post_clock,-62.0,-682.6,-7.2,,0,10820.6,71796,72aca6e
ems_eco_05,ems,eco_post_func,-27.1,-134.8,2.8,,0,10822.2,71812,72aca6e
ems_signoff_06,ems,final,-27.1,-134.8,2.4,,0,10822.0,71812,72aca6e
ems_eco_06,ems,eco_groute,-13.7,-45.1,3.7,0,,10837.9,71792,35bdcc7
ems_eco_06,ems,eco_route,-82.1,-521.1,0.7,,0,10837.9,71792,35bdcc7
ems_eco_06,ems,eco_post_clock,-85.4,-556.1,-24.2,,0,10837.8,71792,35bdcc7
ems_eco_06,ems,eco_post_shift,,,2.6,,0,10850.2,71963,35bdcc7
ems_eco_06,ems,eco_post_func,9.9,0.0,5.2,,0,10851.5,71975,35bdcc7
ems_port_cfg_01,ems_port,final,-9.6,-61.7,7.1,,0,2779.7,12770,e21e411 (edited)
ems_port_cfg_02,ems_port,final,26.0,0.0,7.9,,0,2784.5,12830,5f4dab8
ems_port_cfg_04,ems_port,final,-0.1,-0.1,7.3,,0,2776.1,12831,2d71712
ems_cfg_01,ems,place,0.0,0.0,12.0,,,9992.3,59741,76ee4c8
ems_port_cfg_05,ems_port,final,10.7,0.0,7.2,,0,2776.0,12842,1d38c2c
ems_port_cfg_05,ems_port,signoff,10.5,0.0,5.7,0,0,2743.6,,1d38c2c
ems_cfg_01,ems,place,0.0,0.0,11.9,,,10002.7,59860,1d38c2c
ems_cfg_02,ems,cts,-24.8,-24.8,2.9,,,10634.0,70211,e5273df
ems_cfg_02,ems,groute,-79.3,-518.1,4.7,0,,10726.6,70789,e5273df
ems_cfg_02,ems,route,,,,0,0,10726.6,70789,0ff5620
ems_cfg_02,ems,eco_groute,-148.0,-1525.6,-9.0,0,,10899.0,71594,7fd66d1
ems_cfg_02,ems,eco_route,-209.0,-3441.8,-12.8,,0,10899.0,71594,7fd66d1
ems_cfg_03,ems,eco_groute,5.1,0.0,8.0,0,,10899.0,71594,05ccb80
ems_cfg_03,ems,eco_route,-42.9,-648.4,-2.7,,0,10899.0,71594,05ccb80
ems_cfg_03,ems,eco,-12.8,-20.6,3.5,,0,10922.5,71844,05ccb80
ems_cfg_03,ems,final,-12.8,-20.6,3.5,,,10922.5,71844,05ccb80
ems_rb_01,ems,place,0.0,0.0,11.7,,,11887.3,67292,82636f4
ems_rb_01,ems,cts,-0.4,-0.4,-2.2,,,12886.6,81801,82636f4
ems_rb_01,ems,groute,-175.3,-2714.4,-10.4,1,,13161.8,83632,13bf31d
ems_rb_02,ems,place,-36.4,-1675.3,11.8,,,12205.2,70504,13bf31d
ems_rb_03,ems,place,-38.6,-1112.4,11.7,,,12182.4,70341,13bf31d
ems_rb_04,ems,groute,4.9,0.0,1.3,0,,12996.3,83014,5e55046
