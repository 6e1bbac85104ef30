run,date,commit,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
sizing-1,2026-12-23,9345ef1,both,synthesis,,,,,,,runs/sizing.rst
ci-1,2026-12-23,424196b,asap7,place,0.0892,0.0,-0.0122,,,4932.2,runs/placement.rst
ci-1,2026-12-23,424196b,ihp,place,0.312,0.0,0.0486,,,776489,runs/placement.rst
signoff-asap7-1,2026-12-23,2a65c40,asap7,eco,0.0513,0.0,0.0106,,0,5493.7,runs/signoff.rst
signoff-asap7-2,2026-12-23,e3ee14e,asap7,eco,0.0513,0.0,0.0106,547 edges (adjusted),0,5493.7,runs/signoff.rst
signoff-ihp-1,2026-12-23,0a0fd94,ihp,eco,0.0430,0.0,0.0643,1900 edges (adjusted),0,860715,runs/signoff.rst
release-1,2026-12-23,0f14bda,asap7,eco,0.0513,0.0,0.0106,547 edges (adjusted),0,5493.7,runs/signoff.rst
release-1,2026-12-23,0f14bda,ihp,eco,0.0430,0.0,0.0643,1900 edges (adjusted),0,860715,runs/signoff.rst
cong-1,2026-12-23,8b2bb95+,both,route_global,0.0420|0.389,,,696 edges 789 tracks|2444 edges 3166 tracks,,,runs/congestion.rst
cong-2,2026-12-23,8b2bb95+,both,route_global,0.0403|0.484,,,1092 edges 1257 tracks|807 edges 982 tracks,,,runs/congestion.rst
cong-3,2026-12-23,8b2bb95+,both,route_global,0.0186|0.256,,,503 edges 533 tracks|983 edges 1121 tracks,,,runs/congestion.rst
cong-4,2026-12-23,8b2bb95+,both,route_global,0.0710|0.291,,,13 edges 13 tracks|504 edges 580 tracks,,,runs/congestion.rst
cong-5,2026-12-23,8b2bb95+,both,route_global,0.0321|0.396,,,43 edges 43 tracks|116 edges 126 tracks,,,runs/congestion.rst
cong-6,2026-12-23,8b2bb95+,both,route_global,0.0708|0.531,,,12 edges 12 tracks|177 edges 188 tracks,,,runs/congestion.rst
closure-1,2026-12-23,fc3b31d,asap7,eco,0.0763,0.0,0.0049,13 edges 13 tracks,0,,runs/margins.rst
closure-1,2026-12-23,fc3b31d,ihp,eco,0.2823,0.0,0.0593,116 edges 126 tracks,0,,runs/margins.rst
closure-2,2026-12-23,34f128c,asap7,eco,0.0763,0.0,0.0114,13 edges 13 tracks,0,,runs/margins.rst
closure-2,2026-12-23,34f128c,ihp,eco,0.2766,0.0,0.0591,128 edges 139 tracks,0,866230,runs/margins.rst
asap7-grid-m8,2026-12-23,8b2bb95 with the M8 grid,asap7,eco,0.0732,0.0,0.0121,529 edges (adjusted),0,5562.1,runs/asap7_grid_m8.rst
corr-1,2026-12-23,b58728e,both,eco,0.0443|0.0433,,,,,,runs/correlation.rst
drc-extra-1,2026-12-23,34f128c,ihp,eco,,,,,0,,runs/excerpts/drc_extra_ihp.txt
closure-3,2026-12-23,771ea39,asap7,eco,0.0600,0.0,0.0112,37 edges 38 tracks,0,5451.7,runs/margins.rst
closure-3,2026-12-23,771ea39,ihp,eco,0.2771,0.0,0.0588,128 edges 139 tracks,0,866225,runs/margins.rst
signoff-asap7-3,2026-12-23,771ea39,asap7,eco,0.0645,0.0,0.0112,37 edges 38 tracks,0,5451.7,runs/release.rst
signoff-ihp-2,2026-12-23,1a7abb4,ihp,eco,0.2766,0.0,0.0591,128 edges 139 tracks,0,866225,runs/release.rst
release-1.0,2026-12-23,7f4a6e8,asap7,eco,0.0645,0.0,0.0112,37 edges 38 tracks,0,5451.7,runs/release.rst
release-1.0,2026-12-23,7f4a6e8,ihp,eco,0.2766,0.0,0.0591,128 edges 139 tracks,0,866225,runs/release.rst
eco1-a1,2026-12-23,baaca81+,asap7,eco1,-0.0295,,-0.0194,,,,runs/eco1.rst
eco1-a2,2026-12-23,baaca81+,asap7,eco1,0.0046,0.0,-0.0259,,,,runs/eco1.rst
eco1-a3,2026-12-23,baaca81+,asap7,eco1,0.0032,0.0,0.0013,,,,runs/eco1.rst
eco1-a4,2026-12-23,baaca81+,asap7,eco1,0.0643,0.0,0.0001,,,,runs/eco1.rst
eco1-a5,2026-12-23,baaca81+,asap7,eco1,0.0643,0.0,0.0115,,,,runs/eco1.rst
eco1-i1,2026-12-23,baaca81+,ihp,eco1,-0.583,,0.0211,,,,runs/eco1.rst
eco1-i2,2026-12-23,baaca81+,ihp,eco1,0.218,0.0,0.0624,,,,runs/eco1.rst
eco1-i3,2026-12-23,baaca81+,ihp,eco1,0.277,0.0,0.0602,,,,runs/eco1.rst
eco1-so-asap7-2,2026-12-23,5760029,asap7,eco1,0.0646,0.0,0.0112,,0,5502.3,runs/eco1.rst
eco1-make8,2026-12-23,5760029,ihp,eco1,0.277,0.0,0.0575,,,,runs/eco1.rst
release-1.1,2026-12-23,5760029,asap7,eco,0.0645,0.0,0.0112,,0,,runs/release11.rst
release-1.1,2026-12-23,5760029,ihp,eco,0.2766,0.0,0.0591,,0,,runs/release11.rst
release-1.1,2026-12-23,5760029,asap7,eco1,0.0646,0.0,0.0112,,0,5502.3,runs/release11.rst
release-1.1,2026-12-23,5760029,ihp,eco1,0.2766,0.0,0.0575,,0,874500,runs/release11.rst
eco1-h2,2026-12-23,4dee781+,ihp,eco1,0.066,0.0,0.0576,,,,runs/eco1.rst
eco1-h3,2026-12-23,4dee781+,asap7,eco1,0.0451,0.0,0.0113,,,,runs/eco1.rst
eco1-h3,2026-12-23,4dee781+,ihp,eco1,0.2769,0.0,0.0552,,,,runs/eco1.rst
eco1-h5,2026-12-23,4dee781+,asap7,eco1,0.0535,0.0,0.0112,,,,runs/eco1.rst
eco1-h7,2026-12-23,4dee781+,asap7,eco1,0.0546,0.0,0.0113,,,,runs/eco1.rst
eco1-s1,2026-12-23,4dee781+,asap7,eco1,0.064551,0.0,0.011234,,,,runs/eco1.rst
eco1-s1,2026-12-23,4dee781+,ihp,eco1,0.2769,0.0,0.058046,,,,runs/eco1.rst
eco1-record,2026-12-24,e566c77,asap7,eco1,0.064551,0.0,0.011234,,0,5499.6,runs/eco1.rst
eco1-record,2026-12-24,e566c77,ihp,eco1,0.2769,0.0,0.058046,,0,871870,runs/eco1.rst
release-1.1-r2,2026-12-24,e566c77,asap7,eco,0.0645,0.0,0.0112,,0,,runs/release11_r2.rst
release-1.1-r2,2026-12-24,e566c77,ihp,eco,0.2766,0.0,0.0591,,0,,runs/release11_r2.rst
release-1.1-r2,2026-12-24,e566c77,asap7,eco1,0.064551,0.0,0.011234,,0,5499.6,runs/release11_r2.rst
release-1.1-r2,2026-12-24,e566c77,ihp,eco1,0.276899,0.0,0.058046,,0,871874,runs/release11_r2.rst
eco1-eq-1,2026-12-24,e75afa6,asap7,eco1,,,,,,,runs/eco1.rst
grade-start,2026-12-24,cb469a6,asap7_fast,start,-0.053026,-13.24096,0.011239,,,,runs/grade.rst
grade-1,2026-12-24,,asap7_fast,eco,0.043422,0.0,0.012386,,0,5675.2,runs/grade.rst
vt-trial-1,2026-12-24,,asap7_fast,eco,0.067154,0.0,0.013808,,,,runs/grade.rst
grade-2,2026-12-24,f4a5758,asap7_fast,eco,0.043376,0.0,0.015025,22,0,5681.3,runs/grade.rst
release-1.2,2026-12-24,a1573e7,asap7,eco,0.064531,0.0,0.0112,,0,5451.7,runs/release12.rst
release-1.2,2026-12-24,a1573e7,ihp,eco,0.276643,0.0,0.059082,,0,866225,runs/release12.rst
release-1.2,2026-12-24,a1573e7,asap7,eco1,0.064551,0.0,0.011234,,0,5499.6,runs/release12.rst
release-1.2,2026-12-24,a1573e7,ihp,eco1,0.276899,0.0,0.058046,,0,871874,runs/release12.rst
release-1.2,2026-12-24,a1573e7,asap7_fast,eco,0.043376,0.0,0.015025,22,0,5681.3,runs/release12.rst
r13-1,2026-12-24,1e000ea,asap7,eco,0.080177,0.0,0.014586,24,0,5653.8,runs/r13.rst
r13-1,2026-12-24,1e000ea,ihp,eco,0.316783,0.0,0.06048,234,0,886957,runs/r13.rst
r13m-asap7-1,2026-12-24,efc0dd8,asap7,route,,,,,,,runs/r13.rst
r13m-1,2026-12-24,228824b,asap7,change,0.080177,0.0,0.014586,,0,5653.8,runs/r13.rst
r13m-ihp-1,2026-12-24,8194193,ihp,change_final,-0.006145,-0.006146,0.060168,,,,runs/r13.rst
r13m-ihp-2,2026-12-24,8194193 (uncommitted table),ihp,change_final,-0.126063,-0.126064,0.060168,,,,runs/r13.rst
r13m-ihp-3,2026-12-24,4834880,ihp,change,0.00037,,0.06048,,0,886957,runs/r13.rst
r13m-ihp-4,2026-12-24,0c4fa96 (uncommitted table),ihp,change_final,0.218361,0.0,0.060168,,,,runs/r13.rst
r13m-ihp-5,2026-12-24,90266f4,ihp,change,0.31678,0.0,0.06048,,0,886957,runs/r13.rst
release-1.3,2026-12-24,3a271f7,asap7,eco,0.064531,0.0,0.0112,,0,5451.7,runs/release13.rst
release-1.3,2026-12-24,3a271f7,ihp,eco,0.276643,0.0,0.059082,,0,866225,runs/release13.rst
release-1.3,2026-12-24,3a271f7,asap7,eco1,0.064551,0.0,0.011234,,0,5499.6,runs/release13.rst
release-1.3,2026-12-24,3a271f7,ihp,eco1,0.276899,0.0,0.058046,,0,871874,runs/release13.rst
release-1.3,2026-12-24,3a271f7,asap7_fast,eco,0.043376,0.0,0.015025,,0,5681.3,runs/release13.rst
release-1.3,2026-12-24,3a271f7,asap7_r13,eco,0.080177,0.0,0.014586,24,0,5653.8,runs/release13.rst
release-1.3,2026-12-24,3a271f7,ihp_r13,eco,0.316783,0.0,0.06048,234,0,886957,runs/release13.rst
release-1.3,2026-12-24,3a271f7,asap7_r13m,change,0.080177,0.0,0.014586,,0,5653.8,runs/release13.rst
release-1.3,2026-12-24,3a271f7,ihp_r13m,change,0.31678,0.0,0.06048,,0,886957,runs/release13.rst
r13-handoff-probe,2026-12-24,3255704,asap7,handoff,,,,,,,runs/r13.rst
r14-power-r13,2026-12-24,9af4944,ihp_r13,eco,,,,,,,runs/r14.rst
r14-t0,2026-12-24,working,ihp_lp,eco,0.274,,,,,,runs/r14.rst
r14-t1,2026-12-24,working,ihp_lp,eco,0.134522,,0.057594,,,,runs/r14.rst
r14-t2,2026-12-24,working,ihp_lp,recover,0.13697,,0.059761,,,,runs/r14.rst
r14-t3,2026-12-24,working,ihp_lp,recover,0.259349,,,,,,runs/r14.rst
r14-t4,2026-12-24,working,ihp_lp,recover,0.275002,,,,,,runs/r14.rst
r14-t5,2026-12-24,working,ihp_lp,recover,0.237805,,0.055582,,,,runs/r14.rst
r14-1,2026-12-24,59e8696,ihp_lp,recover,0.369715,0.0,0.065576,185,0,902087,runs/r14.rst
r14-gate-probe,2026-12-24,9ab8a39,ihp_lp,gate_probe,0.36971,,0.065576,,,,runs/r14.rst
r14-clone-1,2026-12-25,c17d7ff,ihp_lp,recover,0.369715,0.0,0.065576,185,0,902087,runs/r14.rst
release-1.4,2026-12-25,cfe1b2a,asap7,eco,0.064531,0.0,0.0112,,0,5451.7,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,ihp,eco,0.276643,0.0,0.059082,,0,866225,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,asap7,eco1,0.064551,0.0,0.011234,,0,5499.6,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,ihp,eco1,0.276899,0.0,0.058046,,0,871874,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,asap7_fast,eco,0.043376,0.0,0.015025,,0,5681.3,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,asap7_r13,eco,0.080177,0.0,0.014586,,0,5653.8,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,ihp_r13,eco,0.316783,0.0,0.06048,,0,886957,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,asap7_r13m,change,0.080177,0.0,0.014586,,0,5653.8,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,ihp_r13m,change,0.316783,0.0,0.06048,,0,886957,runs/release14.rst
release-1.4,2026-12-25,cfe1b2a,ihp_lp,recover,0.369715,0.0,0.065576,185,0,902087,runs/release14.rst
r15-power-r13,2026-12-25,5b7f7ee,asap7_r13,eco,,,,,,,runs/r15.rst
r15-forecast,2026-12-25,83c97b7,asap7_r13,rtl,,,,,,,runs/r15.rst
r15-bringup,2026-12-25,working,asap7_lp,recover,0.0617229,,0.013073,37,,,runs/r15.rst
r15-1,2026-12-25,working,asap7_lp,recover,0.0704058,,0.014287,7,,,runs/r15.rst
r15-2,2026-12-25,d40ce71,asap7_lp,recover,0.0706125,,0.012269,6,,5700.2,runs/r15.rst
r15-t1,2026-12-25,working,asap7_lp,eco,0.0605365,,0.013662,5,,,runs/r15.rst
r15-t2,2026-12-25,working,asap7_lp,recover,0.0646492,,0.012427,13,,,runs/r15.rst
r15-t3,2026-12-25,working,asap7_lp,recover,0.0644176,,0.012038,6,,5707.7,runs/r15.rst
r15-t4,2026-12-25,working,asap7_lp,recover,0.0585508,,0.012749,11,,,runs/r15.rst
r15-3,2026-12-25,c7dca18,asap7_lp,recover,0.074044,0.0,0.0124,6,0,5718.8,runs/r15.rst
r15-power-lp,2026-12-25,9885aca,asap7_lp,recover,,,,,,,runs/r15.rst
r15-clone-1,2026-12-25,6aff603,asap7_lp,recover,0.074044,0.0,0.0124,6,0,5718.8,runs/r15.rst
r15-3-eco-power,2026-12-25,c7dca18,asap7_lp,eco,,,,,,,runs/r15.rst
r15-3-eco-ir,2026-12-25,c7dca18,asap7_lp,eco,,,,,,,runs/r15.rst
r15-grid0-ir,2026-12-25,working,asap7_lp,eco,,,,8,,,runs/r15.rst
r16-function,2026-12-25,a93aece,both,rtl,,,,,,,runs/r16.rst
r16-review,2026-12-25,a93aece,both,rtl,,,,,,,runs/r16.rst
r16-ihp-1,2026-12-25,working,ihp_lp,eco,0.2508,,0.0572,,,,runs/r16.rst
r16-ihp-2,2026-12-25,working,ihp_lp,eco,0.2508,,0.0572,,,,runs/r16.rst
r16-ihp-3,2026-12-25,working,ihp_lp,recover,0.2508,,0.0572,,,,runs/r16.rst
r16-ihp-4,2026-12-25,working,ihp_lp,eco,0.2928,,0.0574,,,,runs/r16.rst
r16-ihp-5,2026-12-25,10fe5e9,ihp_lp,recover,0.282883,0.0,0.056953,495,0,892157,runs/r16.rst
r16-asap7-1,2026-12-25,10fe5e9,asap7_lp,recover,0.067445,0.0,0.012221,5,0,5623.3,runs/r16.rst
r16-clone-1,2026-12-26,3dc8ab2,both,recover,,,,,,,runs/r16.rst
r17-function,2026-12-26,76160e5,both,function,,,,,,,runs/r17.rst
r17-asap7-1,2026-12-26,76160e5,asap7,eco,0.072877,0.0,0.012892,18 edges 19 tracks,0,,runs/r17.rst
r17-ihp-1,2026-12-26,76160e5,ihp,eco,0.230105,0.0,0.070484,180 edges 210 tracks,0,,runs/r17.rst
r17-fast-1,2026-12-26,76160e5,asap7_fast,eco,0.038615,0.0,0.014945,33 edges 34 tracks,0,,runs/r17.rst
r17-asap7-2,2026-12-26,d7d4e28,asap7,eco,0.078078,0.0,0.012304,26 edges 29 tracks,0,5437.0,runs/r17.rst
r17-ihp-2,2026-12-26,d7d4e28,ihp,eco,0.108348,0.0,0.060096,380 edges 488 tracks,0,864631,runs/r17.rst
r17-fast-2,2026-12-26,d7d4e28,asap7_fast,eco,0.038637,0.0,0.013962,26 edges 28 tracks,0,5558.4,runs/r17.rst
release-1.7,2026-12-26,3fa46c4,asap7,eco,0.078078,0.0,0.012304,,0,5437.0,runs/r17.rst
release-1.7,2026-12-26,3fa46c4,ihp,eco,0.108348,0.0,0.060096,,0,864631,runs/r17.rst
release-1.7,2026-12-26,3fa46c4,asap7_fast,eco,0.038637,0.0,0.013962,,0,5558.4,runs/r17.rst
release-1.7,2026-12-26,3fa46c4,ihp_lp,recover,0.282883,0.0,0.056953,,0,892157,runs/r17.rst
release-1.7,2026-12-26,3fa46c4,asap7_lp,recover,0.067445,0.0,0.012221,,0,5623.3,runs/r17.rst
r18-asap7-1,2026-12-26,8e30270,asap7,eco,0.062061,0.0,0.014405,17 edges 17 tracks,0,5508.2,runs/r18.rst
r18-ihp-1,2026-12-26,7c07a2b,ihp,eco,0.302304,0.0,0.060146,27 edges 27 tracks,0,864184,runs/r18.rst
r18-fast-1,2026-12-26,7c07a2b,asap7_fast,eco,0.053811,0.0,0.014996,15 edges 15 tracks,0,5635.8,runs/r18.rst
r18-ihplp-1,2026-12-26,7c07a2b,ihp_lp,recover,0.311308,0.0,0.063316,39 edges 40 tracks,0,886949,runs/r18.rst
release-1.8,2026-12-26,39cb995,asap7,eco,0.078078,0.0,0.012304,29 edges 29 tracks,0,5437.0,runs/r18.rst
release-1.8,2026-12-26,39cb995,ihp,eco,0.302304,0.0,0.060146,27 edges 27 tracks,0,864184,runs/r18.rst
release-1.8,2026-12-26,39cb995,asap7_fast,eco,0.053811,0.0,0.014996,15 edges 15 tracks,0,5635.8,runs/r18.rst
release-1.8,2026-12-26,39cb995,ihp_lp,recover,0.311308,0.0,0.063316,39 edges 40 tracks,0,886949,runs/r18.rst
release-1.8,2026-12-26,39cb995,asap7_lp,recover,0.067445,0.0,0.012221,5 edges 5 tracks,0,5623.3,runs/r18.rst
