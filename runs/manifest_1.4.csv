file,view,corner_or_mode,bytes,sha256,source_date_epoch
wombat_ppe.gds,GDS,all,47289358,beb31dad13310023e1d9cd14495f6886ae0b593d3f0961d15e309f47084da1e8,1797902635
wombat_ppe.lef,LEF abstract,all,43698,fb523a7d1e14820dae0a01482747ba19a6336e58e7355987623ecdbd9770505d,
wombat_ppe.v,netlist,all,7875648,0009cbf7d96276f4e14401fdab0435a45645318f97abe3ac47a5ae7fd63291b9,
wombat_ppe_pg.v,netlist with supply pins,all,10865747,62913aedfdf7dc24660e882867bd8fb794b22b05b0c7deded8aa36e0a5fba496,
wombat_ppe_slow.lib,Liberty timing model,slow,204368,a46babf04d51bd0f5502a6535a665ed89a0974045003670d9db9c4b5e5af6238,
wombat_ppe_slow.spef,parasitics,slow,39357857,2c8ce6d44f2b3c0623ebf8348f022d58119293a3b29d52de0080c9c7ce26743c,1797902635
wombat_ppe_typ.lib,Liberty timing model,typ,204367,a9880755cd012e8ae9fe5be041b9c311710a5ba2089ede26179658f114a742da,
wombat_ppe_typ.spef,parasitics,typ,39368233,c743241b2ef3ff3b86c440246a07ad98f33266c9d2ab43329d208f4754f2ce5c,1797902635
wombat_ppe_fast.lib,Liberty timing model,fast,204370,6eb6c20b4b1ab05c41e3c01dc0108355e42c9a4e182639fd4ba688dc8df5fbf1,
wombat_ppe_fast.spef,parasitics,fast,39384822,c41b30843ef984a4272f100337228399093f26198f800ac0ac2d87baacb24e10,1797902635
wombat_ppe_func.sdc,constraints,func 115 MHz,117605,f4461117f1fc635f366f548bec44f84f9ffa84a01d844a4bd5ec337afc6d32ae,
wombat_ppe_shift.sdc,constraints,shift 115 MHz,110659,b0b4477540fe7fd98f99128feba880bc7a9e158ff11d29e7d313477dd035adad,
wombat_ppe_bist.sdc,constraints,bist 115 MHz,117605,a58923baa27e0b91847c7f772c03de7193faca51386f64f4e5534cf21b992921,
wombat_ppe_125_func.sdc,constraints,func 125 MHz,117605,bee7dd28d7bf6393748254be2f8e83c05bb3bb5781a7be145c6125054339dd4f,
wombat_ppe_125_shift.sdc,constraints,shift 125 MHz,110659,5a01dd2a05ccc16fa731da8ac51d4ed67b99f17c7d1e6eb053ee5166559862ce,
wombat_ppe_125_bist.sdc,constraints,bist 125 MHz,117605,43903bdc36e541ac1800c7213ed3a8028673709ff0b7a6f0e13ad80794f08275,
wombat_ppe_sky130.v,sky130 reference netlist,sky130,3836460,47d591831532d3f0b9864806794e619c90a02270b30ddaf99e6b9171d743e19c,
wombat_ppe_sky130.sdc,sky130 reference constraints,sky130,86356,4ed957b6b92ec124b2eb1ba371ea45c31b1df2ffe347ec2369a88d8e2ece9960,
port_table.rst,port table,all,23945,260b4322c17652cebae29f2d18be4e620b5c2761426532bbb07e57a15c184624,
