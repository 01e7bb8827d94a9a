# release 1.2 (eb92f80) as R15 built it at four threads: the layouts that revision 2 is made on
b00be668ed98b297d4aeee182c89c46f59d559113e4dbfcf53a4dd3eade5edf7  build/cfm_top/7_eco/cfm_top.odb
4fd33260ce99a8c8e63ccea6ba40d84dd22ef334d3a8e1625770b793a57da785  build/cfm_top/7_eco/cfm_top.def
34e4e347a1c04682ea4f4b42e05e7e2cf9caf9162662ee8c19ee8a897ea8f99b  build/cfm_top/7_eco/cfm_top.v
99bf648e0ee8089b1d6b597bf6ce8adb5849126531f819aa21600b7db8bd6b75  build/cfm_top/7_eco/cfm_top.spef
537482094ee3fabb0d59a87831386d4ea2f2eb10c6bdbb0ba46000072d3fa3dd  build/cfm_quad/7_eco/cfm_quad.def
29aab489cba54272fde6abd1a6336ec56e75fea1b91e257087f3bf8e95394297  build/cfm_quad/7_eco/cfm_quad.v
