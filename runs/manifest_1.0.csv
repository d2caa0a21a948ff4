file,view,corner_or_mode,bytes,sha256
wombat_ppe.gds,GDS,all,49206210,d6d93907cfd8c3ecfc9b6cd0673f81a076691ffa83f2bd1ad27e1d7e1efc24bc
wombat_ppe.lef,LEF abstract,all,43926,3066161d9c0a63222f6f92f7e174b01d157f9da58ad1017c3782cb5d62621fab
wombat_ppe.v,netlist,all,8192092,5d804f17c27ec5c52c620929a12fc22ffd02d70340edabc7ddcafc03059a46d5
wombat_ppe_pg.v,netlist with supply pins,all,11428191,d9582cbc6afadb0da8a49836b754573ddb03e5a9fc53636ab48018c097b54c6a
wombat_ppe_slow.lib,Liberty timing model,slow,204367,283aecffe3619b0497e9728c505795353c0fa412124f3a02d1f5356f9b6c67b9
wombat_ppe_slow.spef,parasitics,slow,41831729,fbd898c7fdc41e8d08acb234b0a36aa21f3188c5a6bf157fdf58fabdafc14672
wombat_ppe_typ.lib,Liberty timing model,typ,204365,054ea03fa7079d4cae09e4e9e7fe7a7111b148168a769464af591f058db7d0e0
wombat_ppe_typ.spef,parasitics,typ,41842934,beeef0d24c490cd3af8aac5dee38fad13e89a4a6413b22a0a2b8a8185db79bb1
wombat_ppe_fast.lib,Liberty timing model,fast,204368,0782db15067e0bd12f17345886bd95ffd40f632ab3d781f29732220044cfa5bc
wombat_ppe_fast.spef,parasitics,fast,41870720,db3f1f86431a0b0b763982af09d7302ca5ff2caebad8139a94ef160f360c8863
wombat_ppe_func.sdc,constraints,func,112773,27e6987968572834827ffcdfc3f16ccd4f6b40d2f28a79832f7ba2fdfacf0e9e
wombat_ppe_shift.sdc,constraints,shift,117827,6ab74a8b0ea8c16e484e8c19ac60a5ddd3fd86409ada0292ca5108292d810eb8
wombat_ppe_bist.sdc,constraints,bist,112773,d6e6bfb9b9d6e1e28077ced65fbc3b5194176cc52304fbd0a888e2c1ab52837d
wombat_ppe_sky130.v,sky130 reference netlist,sky130,3790590,852cb54b6d1015fb305e85bba74bf1bc35aaf6d2559c37f6a5cc7df3e118ed17
wombat_ppe_sky130.sdc,sky130 reference constraints,sky130,86356,4ed957b6b92ec124b2eb1ba371ea45c31b1df2ffe347ec2369a88d8e2ece9960
port_table.rst,port table,all,23945,260b4322c17652cebae29f2d18be4e620b5c2761426532bbb07e57a15c184624
