layout,file,view,corner_or_mode,bytes,sha256,source_date_epoch
wombat_ppe,wombat_ppe.gds,GDS,all,47078710,bf06a6ae9b80584551f212732b5301d6ca445e9a238b7b6035e3a8ee4be1f421,1797989342
wombat_ppe,wombat_ppe.lef,LEF abstract,all,43688,b82e4aa639c357759db196ead48e49d586d9414e99d1227d36e01e2c698e01f4,
wombat_ppe,wombat_ppe.v,netlist,all,7902642,f39b1623290710245832fa2d56a6b99f119e0713961e0ba992194a1fb983f196,
wombat_ppe,wombat_ppe_pg.v,netlist with supply pins,all,10902899,72a430e971be4e7cc82c71188a1a990a261db6dbd802ae43af5ddb77cf4d5cc3,
wombat_ppe,wombat_ppe_slow.lib,Liberty timing model,slow,204840,b419ba1ea03df24094810bb8eabe88398428f2d0661ed2cb2192c5df471edd92,
wombat_ppe,wombat_ppe_slow.spef,parasitics,slow,39136279,85de82894ce2dba1a77bd31cf072113f12bbabc4efa5c9361e182fa662f682e2,1797989342
wombat_ppe,wombat_ppe_typ.lib,Liberty timing model,typ,204838,88e0227ef29e421dc344edb7a9605cf14675a16d14aeece8d649b100a9784fd2,
wombat_ppe,wombat_ppe_typ.spef,parasitics,typ,39146913,27c8dd0124d32f3c155729204e89fc187d598ab36ebb9f5704ab10f937bea443,1797989342
wombat_ppe,wombat_ppe_fast.lib,Liberty timing model,fast,204841,949ec5e8d5552daa74ade908f5fc412532b599079fb6e5a88ea97c26a8e09383,
wombat_ppe,wombat_ppe_fast.spef,parasitics,fast,39163994,7d6c439d289d83cd6e03ab9a4e5b8eb257b83651c95ef747ec2100a6604ca02c,1797989342
wombat_ppe,wombat_ppe_func.sdc,constraints,func 115 MHz,116939,631d9d98f0013f40034fc3407f8577b1ccf7ed5dff1f204b3ab52dafb7c8e440,
wombat_ppe,wombat_ppe_shift.sdc,constraints,shift 115 MHz,116803,c8fbc526f36d00e9c5678516507b6cf53b4b5dedfceada03181c931680392f80,
wombat_ppe,wombat_ppe_bist.sdc,constraints,bist 115 MHz,116981,6663c4c2ad574832bd49e9c36cbcd463ec93de437849f7add44ffc3b80d76a03,
wombat_ppe,wombat_ppe_125_func.sdc,constraints,func 125 MHz,116939,dfac1d6388244a9386ae1ccbd23fbe381a25e795ece3b4d9571e6caa9053ecc8,
wombat_ppe,wombat_ppe_125_shift.sdc,constraints,shift 125 MHz,116803,9514b67b5372b3a38c8d66af0ae369181d8019259679978f6995b77519b17dbd,
wombat_ppe,wombat_ppe_125_bist.sdc,constraints,bist 125 MHz,116981,b0a18346fdb9d4eea2f0dfad4eb82bb1e1b38ad87c137ab1917f760ffbaec9af,
wombat_ppe,wombat_ppe_sky130.v,sky130 reference netlist,sky130,3829000,29c23dabcd21c89588e64d43a9d776539863f55cb9ae9a971d508ab92766874d,
wombat_ppe,wombat_ppe_sky130.sdc,sky130 reference constraints,sky130,86314,cde86e197b1c9bc154f60c1ff809e36284c210f06a57f103af796d4ab88fef00,
wombat_ppe,port_table.rst,port table,all,23945,260b4322c17652cebae29f2d18be4e620b5c2761426532bbb07e57a15c184624,
wombat_ppe_t4,wombat_ppe_t4.gds,GDS,all,51841142,b676749ffe55efd2cfe42833a907cf6a63ad36b93964d5f4f3010cdf6c4c55c0,1797989342
wombat_ppe_t4,wombat_ppe_t4.lef,LEF abstract,all,43785,1253b2508d6913a8e844e6c1ab51f9d66efad9ff61df0acb2706ac0f638a660c,
wombat_ppe_t4,wombat_ppe_t4.v,netlist,all,8704325,f96f23fe5d28d1928f42126b01bfcbbbb4831db62be10a6738cbe5102594e1fa,
wombat_ppe_t4,wombat_ppe_t4_pg.v,netlist with supply pins,all,11891410,a0d45b7865557a725f03844ea04b84bced70d205b045d6339b46c78e6872fc03,
wombat_ppe_t4,wombat_ppe_t4_slow.lib,Liberty timing model,slow,204838,54b6ea5ecf9055a5b70a1cf9fa0e742042f22b7149cfe125313ddc54d45b3130,
wombat_ppe_t4,wombat_ppe_t4_slow.spef,parasitics,slow,43865485,3373bae5b54c40784fb3112b62464a6518556ba341e0e735703624d7810a59b6,1797989342
wombat_ppe_t4,wombat_ppe_t4_typ.lib,Liberty timing model,typ,204836,5daf1856fff9c89c26ffd047f9efe683f56980ddc153f5b473389344c3b82729,
wombat_ppe_t4,wombat_ppe_t4_typ.spef,parasitics,typ,43878225,0b9b512bc4bf7d3f546e51b7683aa2af1d54e440d702f535e3aa1b867380c06c,1797989342
wombat_ppe_t4,wombat_ppe_t4_fast.lib,Liberty timing model,fast,204840,14a7e37a3c48a2db2e72288426fef67cb91bd1225f08d094a9bf8ecdef5cc9fc,
wombat_ppe_t4,wombat_ppe_t4_fast.spef,parasitics,fast,43896986,70c486f9aff9c62df3105a1b383d3732e6ea47c46ba32c17c2e8f77b48e94726,1797989342
wombat_ppe_t4,wombat_ppe_t4_func.sdc,constraints,func 115 MHz,115238,00c3426389daa5f0e9fbf80dd1bf2838dd6910a5e51d9391254deec62f48a699,
wombat_ppe_t4,wombat_ppe_t4_shift.sdc,constraints,shift 115 MHz,110150,c8c06694b6f895ae591f7cf0f9fe4abe2122b6404870a5b00c83f2519988c387,
wombat_ppe_t4,wombat_ppe_t4_bist.sdc,constraints,bist 115 MHz,115280,f71ed7602434c58555a9f93f80970bd401280494a34a7920349369705a4e22a1,
wombat_ppe_t4,port_table.rst,port table,all,23945,260b4322c17652cebae29f2d18be4e620b5c2761426532bbb07e57a15c184624,
