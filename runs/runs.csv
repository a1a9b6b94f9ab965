run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
homam_ixc_place_1,homam_ixc,global route,-298.7,-391493,28.4,5,not run,263493
slice-synthesis-1,ixc_slice,synthesis,-278.7,-121528.9,,,,11552.5
slice-place-1a,ixc_slice,detailed placement,-43.2,-862.6,-6.9,,,23607.9
slice-place-1b,ixc_slice,detailed placement,-4.7,-4.7,-6.5,,,23566.9
slice-place-1c,ixc_slice,detailed placement,-3.6,-3.6,-6.5,,,23566.9
slice-route-1,ixc_slice,detailed route,-31.3,-31.3,3.7,,15,23566.9
slice-route-2,ixc_slice,detailed route,-3.5,-3.5,-20.3,,2,23566.9
slice-route-3,ixc_slice,detailed route,-32.5,-446.8,-8.7,,0,22992.1
slice-place-2,ixc_slice,detailed placement,26.1,0.0,-6.5,,,22992.1
slice-route-4,ixc_slice,detailed route,-14.8,-14.8,-30.8,,0,22992.1
top-synthesis-1,homam_ixc,synthesis,42.1,0.0,,,,3514.8
top-synthesis-2,homam_ixc,synthesis,32.5,0.0,,,,3541.0
slice-place-3,ixc_slice,detailed placement,26.0,0.0,-6.8,,,23074.2
slice-route-5,ixc_slice,detailed route,-7.2,-7.2,-23.3,,0,23074.2
slice-place-4,ixc_slice,detailed placement,20.8,0.0,-6.4,,,22992.1
slice-route-6,ixc_slice,detailed route,-9.5,-9.5,-25.7,,0,22992.1
homam_ixc_place_2,homam_ixc,global route,-140.4,-1870.2,2.5,not read,not run,264407
homam_ixc_place_3,homam_ixc,detailed placement,99.9,0.0,0.5,,not run,264407
homam_ixc_place_4a,homam_ixc,global route,26.0,0.0,-1.1,4,not run,264407
homam_ixc_place_4b,homam_ixc,detailed placement,128.8,0.0,1.0,,not run,265778
homam_ixc_place_4b,homam_ixc,global route,-48.7,-48.7,-1.3,13,not run,265778
slice-place-5,ixc_slice,detailed placement,29.0,0.0,-39.1,,,22376.2
slice-route-7,ixc_slice,detailed route,6.9,0.0,-56.1,,0,22376.2
homam_ixc_place_4c,homam_ixc,detailed placement,181.5,0.0,2.5,,not run,257093
homam_ixc_place_4c,homam_ixc,global route,5.4,0.0,0.0,148,not run,257093
slice-signoff-2,ixc_slice,sign-off,27.8,0.0,8.9,,0,23607.9
homam_ixc_route_1a,homam_ixc,detailed route,26.4,0.0,-3.7,0,0,257093
homam_ixc_route_1b,homam_ixc,detailed route,56.4,0.0,5.5,0,0,257093
homam_ixc_route_1c,homam_ixc,detailed route,51.6,0.0,5.4,0,0,257093
homam_ixc_route_2,homam_ixc,detailed route,-51.3,-266.7,3.6,0,0,339203.7
homam_ixc_signoff_1,homam_ixc,sign-off,-104.2,-848.5,-92.1,0,see record,339203.7
slice-signoff-3,ixc_slice,sign-off,28.8,0.0,7.9,,0,23607.9
handoff-1,ixc_slice,hand-off read-back,24.1,0.0,10.1,,,23607.9
handoff-1,homam_ixc,hand-off read-back,-37.9,-144.8,-45.6,,,339203.7
revb-synthesis-1a,ixc_slice,synthesis,-171.3,-35166.3,,,,10945.9
revb-synthesis-1b,ixc_slice,synthesis,-194.2,-48579.4,,,,10941.9
revb-synthesis-1c,ixc_slice,synthesis,-195.6,-22655.7,,,,10949.0
homam_ixc_pdn-1,homam_ixc,detailed route,-28.2,-116.5,-3.2,0,0,339203.7
homam_ixc_clock_1_r4,homam_ixc,detailed route,17.6,0.0,5.1,0,0,339203.7
homam_ixc_clock_1_r4,homam_ixc,sign-off (slack electrical),18.3,0.0,-557.3,0,not run,339203.7
homam_ixc_clock_1_r8,homam_ixc,detailed route,-57.9,-400.0,-3.4,0,0,339203.7
homam_ixc_clock_1_r8,homam_ixc,sign-off (slack electrical),-106.1,-2500,-525.3,0,not run,339203.7
homam_ixc_clock_1_r10,homam_ixc,detailed route,24.1,0.0,-5.2,0,0,339203.7
homam_ixc_clock_1_r10,homam_ixc,sign-off (slack electrical),-26.6,-85.6,-531.8,0,not run,339203.7
homam_ixc_clock_2_r13,homam_ixc,detailed route,30.6,0.0,19.1,0,0,339203.7
homam_ixc_clock_2_r13,homam_ixc,sign-off (slack electrical),11.9,0.0,17.9,0,not run,339203.7
homam_ixc_clock_2_r14,homam_ixc,detailed route,19.6,0.0,18.5,0,0,339203.7
homam_ixc_clock_2_r14,homam_ixc,sign-off (slack electrical),35.7,0.0,-1.9,0,not run,339203.7
slice-eco-b-1,ixc_slice_b,ECO detailed route,-41.4,-2526.1,10.3,0,0,23607.9
slice-eco-b-2,ixc_slice_b,ECO detailed route,-242.8,-101606.9,7.2,0,0,23607.9
slice-eco-b-2,ixc_slice_b,sign-off,-226.1,-87540,7.8,,2967,23607.9
homam_ixc_signoff_2,homam_ixc,sign-off,11.8,0.0,17.8,0,0,342068.1
slice-signoff-4,ixc_slice,sign-off,28.8,0.0,7.9,,0,23607.9
homam_ixc_clock_3_trim_2,homam_ixc,sign-off (slack electrical clocks),11.0,0.0,15.2,0,not run,342068.1
signoff-make-1,ixc_slice,sign-off,28.8,0.0,7.9,,0,23607.9
signoff-make-1,ixc_slice_b,sign-off,7.7,0.0,9.5,,0,23607.9
signoff-make-1,homam_ixc,sign-off,11.0,0.0,15.2,0,0,342068.1
signoff-make-1,homam_ixc_b,sign-off,2.3,0.0,15.2,0,0,342068.1
homam_ixc_estimate-1,homam_ixc,placement estimate,17.8,,,,,
exp_slack_1,homam_ixc,sign-off (slack electrical clocks),15.0,0.0,14.6,,,
exp2_slack_1,homam_ixc,sign-off (slack electrical clocks),43.0,0.0,15.0,,,
signoff-make-2,ixc_slice,sign-off,28.8,0.0,7.9,,0,23607.9
signoff-make-2,ixc_slice_b,sign-off,7.7,0.0,9.5,,0,23607.9
signoff-make-2,homam_ixc,sign-off,15.0,0.0,14.6,0,0,342068.1
signoff-make-2,homam_ixc_b,sign-off,16.0,0.0,14.6,0,0,342068.1
handoff-6,ixc_slice,hand-off read-back,28.9,0.0,7.9,,,23607.9
handoff-6,ixc_slice_b,hand-off read-back,7.7,0.0,8.7,,,23607.9
handoff-6,homam_ixc,hand-off read-back,15.0,0.0,14.6,,,342068.1
handoff-6,homam_ixc_b,hand-off read-back,16.0,0.0,14.6,,,342068.1
homam_ixc_route_constraints_1,homam_ixc,detailed route,18.7,0.0,19.2,0,0,339203.7
exp_slack_a,homam_ixc,sign-off (slack electrical clocks),19.4,0.0,14.9,,,
exp_slack_b,homam_ixc_b,sign-off (slack electrical clocks),20.4,0.0,14.9,,,
signoff-make-3,ixc_slice,sign-off,28.8,0.0,7.9,,0,23607.9
signoff-make-3,ixc_slice_b,sign-off,7.7,0.0,9.5,,0,23607.9
signoff-make-3,homam_ixc,sign-off,19.4,0.0,14.9,0,0,342068.1
signoff-make-3,homam_ixc_b,sign-off,20.4,0.0,14.9,0,0,342068.1
handoff-7,ixc_slice,hand-off read-back,28.8,0.0,7.9,,,23607.9
handoff-7,ixc_slice_b,hand-off read-back,7.7,0.0,9.5,,,23607.9
handoff-7,homam_ixc,hand-off read-back,19.4,0.0,14.9,,,342068.1
handoff-7,homam_ixc_b,hand-off read-back,20.4,0.0,14.9,,,342068.1
revb-signoff-1,ixc_slice_b,sign-off,7.5,0.0,6.6,0,0,23607.9
revb-signoff-1,homam_ixc_b,sign-off,2.5,0.0,5.9,0,0,342068.1
signoff-make-5,ixc_slice,sign-off,34.1,0.0,8.7,0,0,23607.9
signoff-make-5,ixc_slice_b,sign-off,7.5,0.0,6.6,0,0,23607.9
signoff-make-5,homam_ixc,sign-off,2.7,0.0,5.9,0,0,342068.1
signoff-make-5,homam_ixc_b,sign-off,2.5,0.0,5.9,0,0,342068.1
handoff-9,ixc_slice,hand-off read-back,34.1,0.0,8.7,,,23607.9
handoff-9,ixc_slice_b,hand-off read-back,7.5,0.0,6.6,,,23607.9
handoff-9,homam_ixc,hand-off read-back,2.7,0.0,5.9,,,342068.1
handoff-9,homam_ixc_b,hand-off read-back,2.5,0.0,5.9,,,342068.1
slice-outline-1,ixc_slice,GDS (flow's own timing),1.3,0.0,4.2,,,23607.9
signoff-make-6,ixc_slice,sign-off,34.1,0.0,8.7,0,0,23607.9
signoff-make-6,ixc_slice_b,sign-off,7.5,0.0,6.6,0,0,23607.9
signoff-make-6,homam_ixc,sign-off,2.7,0.0,5.9,0,0,342068.1
signoff-make-6,homam_ixc_b,sign-off,2.5,0.0,5.9,0,0,342068.1
handoff-10,ixc_slice,hand-off read-back,34.1,0.0,8.7,,,23607.9
handoff-10,ixc_slice_b,hand-off read-back,7.5,0.0,6.6,,,23607.9
handoff-10,homam_ixc,hand-off read-back,2.7,0.0,5.9,,,342068.1
handoff-10,homam_ixc_b,hand-off read-back,2.5,0.0,5.9,,,342068.1
