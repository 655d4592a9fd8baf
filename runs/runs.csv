level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
prx_top,strip-share-0.5-stand-in,7e42e8b,placed,39.5,0,6.9,44,,2488
prx_top,strip-share-0.8-stand-in,7e42e8b,placed,37.0,0,1.7,7154,,2508
prx_top,place-1-scan-en-both-clocks,84c75a8,placed,-84.3,-271.8,5.2,,,2581
prx_top,place-1-scan-en-clk,bb9ff86,placed,34.5,0,4.3,24,,2606
prx_top,place-2-partition-update,bb9ff86,placed,6.6,0,3.5,8,,2606
prx_channel,01-first-placement,8622811,placed,18.2,0.0,29.4,6,,8980
prx_top,place-3-partition-101um,bc2191b,placed,32.3,0,2.9,42,,2597
prx_top,place-4-clean-checkout,f3148b9,placed,32.8,0,1.8,18,,2568
prx_channel,02-rtl-update,3b5642f,placed,18.5,0.0,27.3,1,,8607
prx_channel,03-four-taps,10cf76b,placed,28.3,0.0,26.5,0,,7806
prx_channel,04-three-taps,3d96103,placed,21.1,0.0,30.1,1,,7363
prx_top,place-5-three-tap-partition,3d96103,placed,50.2,0,5.8,6,,2590
prx_channel,05-clock-tree,9646881,cts,7.1,0.0,9.6,,,7584
prx_channel,05-routed,9646881,routed,14.0,0.0,9.9,6,0,7631
prx_channel,05-signoff,9646881,signoff,18.8,0.0,9.8,,0,7631
prx_channel,06-signoff,d174fd6,signoff,23.4,0.0,9.3,,0,7611
prx_top,route-on-frozen-partition,d174fd6,routed,-2.5,-2.5,7.9,,0,
prx_top,place-6-routed-partition-views,abf0753,placed,38.8,0,6.2,5,,2600
prx_top,route-1-clock-tree,c06ea6a,cts,1.3,0,7.4,,,2889
prx_top,route-1-routed,c06ea6a,routed,3.2,0,7.1,748,0,3382
prx_top,route-1-signoff,c06ea6a,signoff,5.5,0,6.4,,0,3382
prx_top,route-2-new-partition-placed,a44e16b,placed,17.0,0,5.4,20,,2573
prx_top,route-2-clock-tree,a44e16b,cts,-32.2,-80.5,8.3,,,2920
prx_top,route-2-routed,3431cd0,routed,-2.5,-2.5,7.9,585,0,3403
prx_top,route-2-frozen-partition-signoff-slack,5e407a0,routed,-9.7,-9.7,7.5,,0,3403
prx_top,route-3-hold-setup-reserve-signoff-slack,606a3a4,routed,24.8,0,7.0,,0,3417
prx_channel,08-first-signoff,9516da0,signoff,8.8,0.0,9.5,,0,5870
prx_channel,08-sram-clock-buffers-signoff,d4aa08b,signoff,16.0,0.0,9.9,,0,5839
prx_top,signoff-1-run-1,9516da0,signoff,25.6,0,-8.1,,0,
prx_top,signoff-1-run-2-eco-and-m7,bc3c2ab,signoff,10.6,0,7.2,,0,3788
prx_channel,10-release-signoff,8ac344b,signoff,23.8,0.0,10.4,,0,5874
prx_top,signoff-2-release,8ac344b,signoff,25.0,0,18.1,,0,3811
prx_top,strip-1-39-rows,2a199fc,placed,,,,4925,,
prx_top,strip-1-42-rows,2a199fc,global-route,,,,3397,,
prx_top,strip-1-52-rows,2a199fc,global-route,-40.9,,,0,,
prx_top,strip-1-56-rows,2a199fc,routed,15.5,0,20.1,0,0,4260
prx_top,strip-2-42-rows-old-chain-order,5bf908b,global-route,-163.4,,,2065,,
prx_top,strip-2-42-rows-taps-fixed,5bf908b,global-route,-108.8,,,35,,
prx_top,strip-2-42-rows-final,5bf908b,routed,10.4,0,19.8,0,0,4157
prx_top,strip-2-42-rows-signoff,5bf908b,signoff,3.8,0,15.6,,,4157
prx_channel,signoff-4-release-run,1cc3b77,signoff,23.8,0,10.4,,0,5874
prx_top,signoff-4-release-run,1cc3b77,signoff,3.8,0,15.6,,0,4157
prx_channel,signoff-5-release-run,4e1b280,signoff,23.8,0,10.4,,0,5874
prx_top,signoff-5-release-run,4e1b280,signoff,3.8,0,15.6,,0,4157
prx_channel,signoff-6-release-run,37693df,signoff,23.8,0,10.4,,0,5874
prx_top,signoff-6-release-run,37693df,signoff,14.5,0,7.7,,0,4069
prx_channel,signoff-7-release-run,395fb4a,signoff,23.8,0,10.4,,0,5874
prx_top,signoff-7-release-run,395fb4a,signoff,9.0,0,18.4,,0,4135
prx_channel,signoff-8-release-run,5657f37,signoff,11.3,0,10.2,,0,5886
prx_top,signoff-8-release-run,5657f37,signoff,15.9,0,10.2,,0,4158
prx_channel,eco-1,70583c5,eco-routed,10.7,0,10.2,,0,5892
prx_channel,signoff-9-release-run,d1ee3b8,signoff,12.0,0,10.5,,0,5892
prx_top,signoff-9-release-run,d1ee3b8,signoff,16.2,0,10.2,,0,4158
prx_channel,signoff-10-release-run,1f3d708,signoff,14.0,0,9.7,,0,5840
prx_top,signoff-10-release-run,1f3d708,signoff,6.5,0,6.4,,0,3900
prx_channel,signoff-11-release-run,d5a009a,signoff,20.8,0,9.8,,0,5841
prx_top,signoff-11-release-run,d5a009a,signoff,17.9,0,6.0,,0,3979
prx_channel,loop-closing-scratch-route,5d0eb07,routed,11.2,0,9.4,,0,
prx_channel,signoff-12-release-run,46413ae,signoff,17.3,0,9.2,,0,5885
prx_top,signoff-12-release-run,46413ae,signoff,1.1,0,18.0,,0,4228
prx_channel,lock-gate-scratch-signoff,2ae0ec6,signoff,18.5,0,10.0,,0,5901
prx_top,lock-gate-scratch-signoff,2ae0ec6,signoff,13.6,0,8.2,,0,3672
prx_channel,signoff-13-release-run,4bf6035,signoff,18.5,0,10.0,,0,5901
prx_top,signoff-13-release-run,4bf6035,signoff,13.6,0,8.2,,0,3672
