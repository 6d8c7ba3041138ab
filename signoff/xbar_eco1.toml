include = "signoff/xbar.limits.toml"
design = "eco/design.json"
# 54,000 cells and twelve macros: every tool gets three times its usual time
patience = 3

[vars]
stage = "final"

# the ECO's own netlist and layout; the start is release 1.2's final database
[files]
synth = "build/eco1/orfs/results/asap7/xbar/base/1_2_yosys.v"
odb = "build/eco1/$stage.odb"
gds = "build/eco1/$stage.gds"

# release 1.2's final database; what the ECO adds, removes or rewires is listed below
# The except list is written by make eco1-frozen (eco/frozen_except.py) from the ECO's record.
[frozen]
except = [
  "_00002_", "_00003_", "_00014_", "_00060_",
  "_00063_", "_00152_", "_00153_", "_00154_",
  "_00156_", "_00159_", "_00160_", "_00161_",
  "_00162_", "_00163_", "_00164_", "_00166_",
  "_00169_", "_00172_", "_00176_", "_00179_",
  "_00180_", "_00182_", "_00579_", "_00620_",
  "_00625_", "_00641_", "_00643_", "_00647_",
  "_00648_", "_00650_", "_00653_", "_00654_",
  "_00657_", "_00674_", "_00676_", "_00679_",
  "_00680_", "_00681_", "_00682_", "_00684_",
  "_00708_", "_00709_", "_00932_", "_00933_",
  "_01427_", "_01428_", "_01429_", "_01431_",
  "_01432_", "_01433_", "_01434_", "_01435_",
  "_01436_", "_01437_", "_01438_", "_01439_",
  "_01440_", "_01441_", "_01442_", "_01443_",
  "_01445_", "_01446_", "_01476_", "_01477_",
  "_01478_", "_01479_", "_01480_", "_01481_",
  "_01482_", "_01483_", "_01484_", "_01485_",
  "_01486_", "_01487_", "_01488_", "_01489_",
  "_01490_", "_01492_", "_01493_", "_01494_",
  "_01495_", "_01496_", "_01497_", "_01498_",
  "_01499_", "_01500_", "_01501_", "_01502_",
  "_01504_", "_01507_", "_01509_", "_01510_",
  "_01511_", "_01512_", "_01513_", "_01514_",
  "_01515_", "_01516_", "_01517_", "_01518_",
  "_01519_", "_01520_", "_01521_", "_01522_",
  "_01526_", "_01552_", "_06695_", "_06772_",
  "_07716_", "_07919_", "_07921_", "_07923_",
  "_07960_", "_07961_", "_07966_", "_07967_",
  "_07971_", "_07972_", "_07973_", "_07978_",
  "_07979_", "_07990_", "_07991_", "_07995_",
  "_07996_", "_07997_", "_09002_", "_09003_",
  "_09004_", "_09005_", "_09006_", "_09007_",
  "_09008_", "_09009_", "_09010_", "_09011_",
  "_09012_", "_09409_", "_09421_", "_09532_",
  "_11616_", "_12076_", "_13172_", "_13747_",
  "_36730_", "_36735_", "_36743_", "_36744_",
  "_36750_", "_36774_", "_36776_", "_36779_",
  "_36788_", "_36790_", "_36799_", "_36803_",
  "_36809_", "_36811_", "_36824_", "_36833_",
  "_36847_", "_36853_", "_36861_", "_36863_",
  "_36864_", "_36865_", "_36867_", "_36880_",
  "_36907_", "_36910_", "_36925_", "_36926_",
  "_36941_", "_36994_", "_37036_", "_37037_",
  "_37042_", "_37045_", "_37048_", "_37075_",
  "_37078_", "_37081_", "_37084_", "_37086_",
  "_37189_", "_37731_", "_37732_", "_37735_",
  "_37738_", "_37741_", "_37744_", "_37747_",
  "_37750_", "_37753_", "_37761_", "_37818_",
  "_37819_", "_37941_", "_38634_", "_38635_",
  "_38636_", "_38637_", "_38639_", "_38641_",
  "_38642_", "_38644_", "_38646_", "_38647_",
  "_38648_", "_38650_", "_38655_", "_38656_",
  "_38662_", "_38778_", "_38928_", "_38929_",
  "_38949_", "_38962_", "_38964_", "_38993_",
  "_39018_", "_39097_", "_39119_", "_39120_",
  "_39122_", "_39145_", "_39163_", "_39164_",
  "_39165_", "_39166_", "_39167_", "_39170_",
  "_39171_", "_39172_", "_39173_", "_39174_",
  "_39175_", "_39176_", "_39178_", "_39194_",
  "_39212_", "_39213_", "_39214_", "_39215_",
  "_39216_", "_39217_", "_39218_", "_39229_",
  "_39231_", "_39240_", "_39241_", "_39242_",
  "_39243_", "_39244_", "_39245_", "_39246_",
  "_39257_", "_39262_", "_39268_", "_39269_",
  "_39270_", "_39271_", "_39272_", "_39273_",
  "_39274_", "_39285_", "_39296_", "_39297_",
  "_39298_", "_39299_", "_39300_", "_39301_",
  "_39302_", "_39313_", "_39324_", "_39325_",
  "_39326_", "_39327_", "_39328_", "_39329_",
  "_39330_", "_39341_", "_39352_", "_39353_",
  "_39354_", "_39355_", "_39356_", "_39357_",
  "_39358_", "_39381_", "_39382_", "_39383_",
  "_39384_", "_39385_", "_39386_", "_39409_",
  "_39410_", "_39411_", "_39412_", "_39413_",
  "_39414_", "_39415_", "_39416_", "_39417_",
  "_39418_", "_39419_", "_39442_", "_39443_",
  "_39444_", "_39445_", "_39446_", "_39447_",
  "_39448_", "_39449_", "_39474_", "_39481_",
  "_39484_", "_39485_", "_39486_", "_39487_",
  "_39488_", "_39489_", "_39490_", "_39491_",
  "_39492_", "_39493_", "_39494_", "_39495_",
  "_39496_", "_39497_", "_39498_", "_39528_",
  "_39546_", "_39547_", "_39548_", "_39549_",
  "_39551_", "_39552_", "_39553_", "_39554_",
  "_39555_", "_39556_", "_39557_", "_39558_",
  "_39559_", "_39582_", "_39597_", "_39598_",
  "_39599_", "_39600_", "_39601_", "_39602_",
  "_39603_", "_39604_", "_39605_", "_39606_",
  "_39607_", "_39608_", "_39609_", "_39610_",
  "_39633_", "_39646_", "_39647_", "_39649_",
  "_39650_", "_39651_", "_39652_", "_39653_",
  "_39654_", "_39655_", "_39656_", "_39657_",
  "_39658_", "_39659_", "_39660_", "_39671_",
  "_39673_", "_39675_", "_39676_", "_39678_",
  "_39679_", "_39680_", "_39681_", "_39682_",
  "_39683_", "_39684_", "_39685_", "_39686_",
  "_39689_", "_39690_", "_39691_", "_39692_",
  "_39693_", "_39694_", "_39695_", "_39696_",
  "_39697_", "_39698_", "_39699_", "_39702_",
  "_39703_", "_39704_", "_39705_", "_39706_",
  "_39707_", "_39708_", "_39719_", "_39721_",
  "_39723_", "_39724_", "_39726_", "_39727_",
  "_39728_", "_39729_", "_39730_", "_39731_",
  "_39732_", "_39733_", "_39734_", "_39737_",
  "_39738_", "_39739_", "_39740_", "_39741_",
  "_39742_", "_39743_", "_39744_", "_39745_",
  "_39746_", "_39747_", "_39748_", "_39749_",
  "_39750_", "_39751_", "_39752_", "_39753_",
  "_39754_", "_39755_", "_39756_", "_39757_",
  "_39935_", "_39938_", "_39955_", "_39965_",
  "_39966_", "_39967_", "_40099_", "_41766_",
  "_42003_", "_44663_", "_44669_", "_44670_",
  "_44674_", "_44675_", "_44677_", "_44678_",
  "_44713_", "_44714_", "_44715_", "_44716_",
  "_44717_", "_44718_", "_44719_", "_44742_",
  "_44743_", "_44744_", "_44745_", "_44746_",
  "_44747_", "_44748_", "_44771_", "_44772_",
  "_44773_", "_44774_", "_44775_", "_44776_",
  "_44777_", "_44800_", "_44801_", "_44802_",
  "_44803_", "_44804_", "_44805_", "_44806_",
  "_44829_", "_44830_", "_44831_", "_44832_",
  "_44833_", "_44834_", "_44835_", "_44858_",
  "_44859_", "_44860_", "_44861_", "_44862_",
  "_44863_", "_44864_", "_44888_", "_44889_",
  "_44890_", "_44891_", "_44892_", "_44893_",
  "_44918_", "_44919_", "_44921_", "_44922_",
  "_44923_", "_44924_", "_44925_", "_44926_",
  "_44927_", "_44952_", "_44953_", "_44954_",
  "_44955_", "_44956_", "_44957_", "_44958_",
  "_44994_", "_44995_", "_44996_", "_44997_",
  "_44998_", "_44999_", "_45000_", "_45002_",
  "_45003_", "_45004_", "_45005_", "_45006_",
  "_45007_", "_45008_", "_45057_", "_45058_",
  "_45059_", "_45062_", "_45063_", "_45064_",
  "_45065_", "_45066_", "_45067_", "_45068_",
  "_45069_", "_45109_", "_45110_", "_45111_",
  "_45112_", "_45113_", "_45115_", "_45116_",
  "_45117_", "_45118_", "_45119_", "_45120_",
  "_45121_", "_45159_", "_45162_", "_45163_",
  "_45164_", "_45165_", "_45166_", "_45167_",
  "_45168_", "_45169_", "_45170_", "_45171_",
  "_45172_", "_45189_", "_45192_", "_45193_",
  "_45194_", "_45195_", "_45196_", "_45197_",
  "_45198_", "_45199_", "_45203_", "_45204_",
  "_45205_", "_45206_", "_45207_", "_45208_",
  "_45209_", "_45210_", "_45211_", "_45216_",
  "_45217_", "_45218_", "_45219_", "_45220_",
  "_45221_", "_45238_", "_45241_", "_45242_",
  "_45243_", "_45244_", "_45245_", "_45246_",
  "_45247_", "_45248_", "_45252_", "_45253_",
  "_45254_", "_45255_", "_45256_", "_45257_",
  "_45258_", "_45259_", "_45260_", "_45261_",
  "_45262_", "_45264_", "_45265_", "_45266_",
  "_45267_", "_45268_", "_45269_", "_45270_",
  "_45271_", "_45951_", "_46196_", "clknet_leaf_178_xclk_regs",
  "clknet_leaf_179_xclk_regs", "clknet_leaf_180_xclk_regs", "clknet_leaf_181_xclk_regs", "clknet_leaf_182_xclk_regs",
  "clknet_leaf_183_xclk_regs", "eco1_*", "eco1_hold_net_012670", "eco1_hold_net_1012680",
  "eco1_hold_net_1112681", "eco1_hold_net_112671", "eco1_hold_net_1212682", "eco1_hold_net_1312683",
  "eco1_hold_net_1412684", "eco1_hold_net_1512685", "eco1_hold_net_1612686", "eco1_hold_net_1712687",
  "eco1_hold_net_1812688", "eco1_hold_net_1912689", "eco1_hold_net_2012690", "eco1_hold_net_2112691",
  "eco1_hold_net_212672", "eco1_hold_net_2212692", "eco1_hold_net_2312693", "eco1_hold_net_2412694",
  "eco1_hold_net_2512695", "eco1_hold_net_2612696", "eco1_hold_net_2712697", "eco1_hold_net_2812698",
  "eco1_hold_net_2912699", "eco1_hold_net_3012700", "eco1_hold_net_3112701", "eco1_hold_net_312673",
  "eco1_hold_net_3212702", "eco1_hold_net_3312703", "eco1_hold_net_3412704", "eco1_hold_net_3512705",
  "eco1_hold_net_3612706", "eco1_hold_net_3712707", "eco1_hold_net_3812708", "eco1_hold_net_3912709",
  "eco1_hold_net_4012710", "eco1_hold_net_4112711", "eco1_hold_net_412674", "eco1_hold_net_4212712",
  "eco1_hold_net_4312713", "eco1_hold_net_4412714", "eco1_hold_net_4512715", "eco1_hold_net_4612716",
  "eco1_hold_net_4712717", "eco1_hold_net_4812718", "eco1_hold_net_4912719", "eco1_hold_net_5012720",
  "eco1_hold_net_5112721", "eco1_hold_net_512675", "eco1_hold_net_5212722", "eco1_hold_net_5312723",
  "eco1_hold_net_5412724", "eco1_hold_net_5512725", "eco1_hold_net_5612726", "eco1_hold_net_5712727",
  "eco1_hold_net_5812728", "eco1_hold_net_5912729", "eco1_hold_net_6012730", "eco1_hold_net_6112731",
  "eco1_hold_net_612676", "eco1_hold_net_6212732", "eco1_hold_net_6312733", "eco1_hold_net_6412734",
  "eco1_hold_net_712677", "eco1_hold_net_812678", "eco1_hold_net_912679", "eco1_hold_route_net_012739",
  "eco1_net_1", "eco1_net_10", "eco1_net_100", "eco1_net_101",
  "eco1_net_102", "eco1_net_103", "eco1_net_104", "eco1_net_105",
  "eco1_net_106", "eco1_net_107", "eco1_net_108", "eco1_net_109",
  "eco1_net_11", "eco1_net_110", "eco1_net_111", "eco1_net_112",
  "eco1_net_113", "eco1_net_114", "eco1_net_115", "eco1_net_116",
  "eco1_net_117", "eco1_net_118", "eco1_net_119", "eco1_net_12",
  "eco1_net_120", "eco1_net_121", "eco1_net_122", "eco1_net_123",
  "eco1_net_124", "eco1_net_125", "eco1_net_126", "eco1_net_127",
  "eco1_net_128", "eco1_net_129", "eco1_net_13", "eco1_net_130",
  "eco1_net_131", "eco1_net_132", "eco1_net_133", "eco1_net_134",
  "eco1_net_135", "eco1_net_136", "eco1_net_137", "eco1_net_138",
  "eco1_net_139", "eco1_net_14", "eco1_net_140", "eco1_net_141",
  "eco1_net_142", "eco1_net_143", "eco1_net_144", "eco1_net_145",
  "eco1_net_146", "eco1_net_147", "eco1_net_148", "eco1_net_149",
  "eco1_net_15", "eco1_net_150", "eco1_net_151", "eco1_net_152",
  "eco1_net_153", "eco1_net_154", "eco1_net_155", "eco1_net_156",
  "eco1_net_157", "eco1_net_158", "eco1_net_159", "eco1_net_16",
  "eco1_net_160", "eco1_net_161", "eco1_net_162", "eco1_net_163",
  "eco1_net_164", "eco1_net_165", "eco1_net_166", "eco1_net_167",
  "eco1_net_168", "eco1_net_169", "eco1_net_17", "eco1_net_170",
  "eco1_net_171", "eco1_net_172", "eco1_net_173", "eco1_net_174",
  "eco1_net_175", "eco1_net_176", "eco1_net_177", "eco1_net_178",
  "eco1_net_179", "eco1_net_18", "eco1_net_180", "eco1_net_181",
  "eco1_net_182", "eco1_net_183", "eco1_net_184", "eco1_net_185",
  "eco1_net_186", "eco1_net_187", "eco1_net_188", "eco1_net_189",
  "eco1_net_19", "eco1_net_190", "eco1_net_191", "eco1_net_192",
  "eco1_net_193", "eco1_net_194", "eco1_net_195", "eco1_net_196",
  "eco1_net_197", "eco1_net_198", "eco1_net_199", "eco1_net_2",
  "eco1_net_20", "eco1_net_200", "eco1_net_201", "eco1_net_202",
  "eco1_net_203", "eco1_net_204", "eco1_net_205", "eco1_net_206",
  "eco1_net_207", "eco1_net_208", "eco1_net_209", "eco1_net_21",
  "eco1_net_210", "eco1_net_211", "eco1_net_212", "eco1_net_213",
  "eco1_net_214", "eco1_net_215", "eco1_net_216", "eco1_net_217",
  "eco1_net_218", "eco1_net_219", "eco1_net_22", "eco1_net_220",
  "eco1_net_221", "eco1_net_222", "eco1_net_223", "eco1_net_224",
  "eco1_net_225", "eco1_net_226", "eco1_net_227", "eco1_net_228",
  "eco1_net_229", "eco1_net_23", "eco1_net_230", "eco1_net_231",
  "eco1_net_232", "eco1_net_233", "eco1_net_234", "eco1_net_235",
  "eco1_net_236", "eco1_net_237", "eco1_net_238", "eco1_net_239",
  "eco1_net_24", "eco1_net_240", "eco1_net_241", "eco1_net_242",
  "eco1_net_243", "eco1_net_244", "eco1_net_245", "eco1_net_246",
  "eco1_net_247", "eco1_net_248", "eco1_net_249", "eco1_net_25",
  "eco1_net_250", "eco1_net_251", "eco1_net_252", "eco1_net_253",
  "eco1_net_254", "eco1_net_255", "eco1_net_256", "eco1_net_257",
  "eco1_net_258", "eco1_net_259", "eco1_net_26", "eco1_net_260",
  "eco1_net_261", "eco1_net_262", "eco1_net_263", "eco1_net_264",
  "eco1_net_265", "eco1_net_266", "eco1_net_267", "eco1_net_268",
  "eco1_net_269", "eco1_net_27", "eco1_net_270", "eco1_net_271",
  "eco1_net_272", "eco1_net_273", "eco1_net_274", "eco1_net_275",
  "eco1_net_276", "eco1_net_277", "eco1_net_278", "eco1_net_279",
  "eco1_net_28", "eco1_net_280", "eco1_net_281", "eco1_net_282",
  "eco1_net_283", "eco1_net_284", "eco1_net_285", "eco1_net_286",
  "eco1_net_287", "eco1_net_288", "eco1_net_289", "eco1_net_29",
  "eco1_net_290", "eco1_net_291", "eco1_net_292", "eco1_net_293",
  "eco1_net_294", "eco1_net_295", "eco1_net_296", "eco1_net_297",
  "eco1_net_298", "eco1_net_299", "eco1_net_3", "eco1_net_30",
  "eco1_net_300", "eco1_net_301", "eco1_net_302", "eco1_net_303",
  "eco1_net_304", "eco1_net_305", "eco1_net_306", "eco1_net_307",
  "eco1_net_308", "eco1_net_309", "eco1_net_31", "eco1_net_310",
  "eco1_net_311", "eco1_net_312", "eco1_net_313", "eco1_net_314",
  "eco1_net_315", "eco1_net_316", "eco1_net_317", "eco1_net_318",
  "eco1_net_319", "eco1_net_32", "eco1_net_320", "eco1_net_321",
  "eco1_net_322", "eco1_net_323", "eco1_net_324", "eco1_net_325",
  "eco1_net_326", "eco1_net_327", "eco1_net_328", "eco1_net_329",
  "eco1_net_33", "eco1_net_330", "eco1_net_331", "eco1_net_332",
  "eco1_net_333", "eco1_net_334", "eco1_net_335", "eco1_net_336",
  "eco1_net_337", "eco1_net_338", "eco1_net_339", "eco1_net_34",
  "eco1_net_340", "eco1_net_341", "eco1_net_342", "eco1_net_343",
  "eco1_net_344", "eco1_net_345", "eco1_net_346", "eco1_net_347",
  "eco1_net_348", "eco1_net_349", "eco1_net_35", "eco1_net_36",
  "eco1_net_37", "eco1_net_38", "eco1_net_39", "eco1_net_4",
  "eco1_net_40", "eco1_net_41", "eco1_net_42", "eco1_net_43",
  "eco1_net_44", "eco1_net_45", "eco1_net_46", "eco1_net_47",
  "eco1_net_48", "eco1_net_49", "eco1_net_5", "eco1_net_50",
  "eco1_net_51", "eco1_net_52", "eco1_net_53", "eco1_net_54",
  "eco1_net_55", "eco1_net_56", "eco1_net_57", "eco1_net_58",
  "eco1_net_59", "eco1_net_6", "eco1_net_60", "eco1_net_61",
  "eco1_net_62", "eco1_net_63", "eco1_net_64", "eco1_net_65",
  "eco1_net_66", "eco1_net_67", "eco1_net_68", "eco1_net_69",
  "eco1_net_7", "eco1_net_70", "eco1_net_71", "eco1_net_72",
  "eco1_net_73", "eco1_net_74", "eco1_net_75", "eco1_net_76",
  "eco1_net_77", "eco1_net_78", "eco1_net_79", "eco1_net_8",
  "eco1_net_80", "eco1_net_81", "eco1_net_82", "eco1_net_83",
  "eco1_net_84", "eco1_net_85", "eco1_net_86", "eco1_net_87",
  "eco1_net_88", "eco1_net_89", "eco1_net_9", "eco1_net_90",
  "eco1_net_91", "eco1_net_92", "eco1_net_93", "eco1_net_94",
  "eco1_net_95", "eco1_net_96", "eco1_net_97", "eco1_net_98",
  "eco1_net_99", "eco1_wire_net_012660", "eco1_wire_net_1012735", "eco1_wire_net_1112736",
  "eco1_wire_net_112661", "eco1_wire_net_1212737", "eco1_wire_net_1312738", "eco1_wire_net_212662",
  "eco1_wire_net_312663", "eco1_wire_net_412664", "eco1_wire_net_512665", "eco1_wire_net_612666",
  "eco1_wire_net_712667", "eco1_wire_net_812668", "eco1_wire_net_912669", "g_delay[14].u_delay.dly_q[0][6]",
  "g_delay[3].u_delay.dly_q[0][10]", "hold10730", "hold10731", "hold10732",
  "hold10801", "hold10802", "hold10803", "hold11298",
  "hold11299", "hold11341", "hold11342", "hold11363",
  "hold11364", "hold11368", "hold11369", "hold11399",
  "hold11400", "hold11409", "hold11410", "hold11427",
  "hold11428", "hold11442", "hold11443", "hold11531",
  "hold11532", "hold11577", "hold11594", "hold11595",
  "hold11641", "hold11644", "hold11785", "net10100",
  "net10101", "net10108", "net10729", "net10730",
  "net10731", "net10800", "net10801", "net10802",
  "net11284", "net11297", "net11298", "net11340",
  "net11341", "net11362", "net11363", "net11367",
  "net11368", "net11398", "net11399", "net11408",
  "net11409", "net11426", "net11427", "net11441",
  "net11442", "net11530", "net11531", "net11576",
  "net11593", "net11594", "net11639", "net11640",
  "net11643", "net11783", "net11784", "net2640",
  "net2641", "net2642", "net2643", "net2644",
  "net2645", "net2646", "net2647", "net2648",
  "net2649", "net2650", "net2651", "net2652",
  "net2653", "net2654", "net2655", "net3919",
  "net3922", "net3924", "net3926", "net3947",
  "net4098", "net4102", "net4105", "net5224",
  "net5297", "net5300", "net5304", "net5491",
  "net5494", "net5495", "net5500", "net5528",
  "net5530", "net5541", "net5542", "net5543",
  "net5545", "net5548", "net5549", "net5550",
  "net5553", "net5554", "net5563", "net5567",
  "net5568", "net5569", "net5570", "net5576",
  "net6164", "net6168", "net6169", "net6170",
  "net6171", "net6180", "net6194", "net8257",
  "net9151", "net9170", "net9187", "net9189",
  "net9483", "net9492", "net9496", "net9947",
  "place3919", "place3922", "place3924", "place3926",
  "u_control.buffer_data[230]", "u_control.buffer_data[232]", "u_control.buffer_data[241]", "u_control.buffer_data[246]",
  "u_control.buffer_data[256]", "u_control.buffer_data[257]", "u_control.buffer_data[320]", "u_control.buffer_data[321]",
  "u_control.u_axi_slave.axi_rdata[0]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[10]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[11]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[12]$_SDFFCE_PP0P_",
  "u_control.u_axi_slave.axi_rdata[13]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[14]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[15]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[1]$_SDFFCE_PP0P_",
  "u_control.u_axi_slave.axi_rdata[2]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[3]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[4]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[5]$_SDFFCE_PP0P_",
  "u_control.u_axi_slave.axi_rdata[6]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[7]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[8]$_SDFFCE_PP0P_", "u_control.u_axi_slave.axi_rdata[9]$_SDFFCE_PP0P_",
  "u_control.u_axi_slave.axi_rresp[1]$_SDFFE_PP0P_", "u_control.u_context_store.g_memory[0].u_memory.address[5]", "u_control.u_context_store.g_memory[0].u_memory.address[6]", "u_control.u_context_store.read_capture$_SDFF_PP0_",
  "u_control.u_registers.command_error$_SDFF_PP0_", "u_control.u_registers.missed_count[14]$_SDFFE_PP0P_", "u_control.u_registers.missed_count[3]$_SDFFE_PP0P_", "u_control.u_registers.parity_error$_SDFFE_PP0P_",
  "u_control.u_registers.parity_error_index[5]$_SDFFE_PP0P_", "u_control.u_registers.port_delay[27]$_SDFFE_PP0P_", "u_control.u_registers.start_context[7]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[0]$_SDFFE_PP0P_",
  "u_control.u_registers.swap_count[10]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[11]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[12]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[13]$_SDFFE_PP0P_",
  "u_control.u_registers.swap_count[14]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[15]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[1]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[2]$_SDFFE_PP0P_",
  "u_control.u_registers.swap_count[3]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[4]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[5]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[6]$_SDFFE_PP0P_",
  "u_control.u_registers.swap_count[7]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[8]$_SDFFE_PP0P_", "u_control.u_registers.swap_count[9]$_SDFFE_PP0P_", "u_control.u_sequencer.active_context[1]$_SDFFE_PP0P_",
  "u_control.u_sequencer.fetch_repeat$_SDFF_PP0_", "u_control.u_sequencer.shadow_context[0]$_SDFFE_PP0P_", "u_control.u_sequencer.shadow_context[6]$_SDFFE_PP0P_", "u_marker.shift_q[57]$_SDFF_PP0_",
  "wire9188", "wire9190",
]
start = "build/flow/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "ECO 1 adds the SWAP_COUNT registers and the new cones of the register read data, command error and read response, removes the old cones, rewires the scan chain at the new registers and their clock leaves, and routes the changed nets again; the detailed router also moved the wires of the nets listed beside them"

# the ECO's own targets
# The patch's fan-in cones synthesise to 1,078 cells and 16 registers; the bound adds a tenth
# for hold and slew repair. The old cones that it replaces can lose at most as many cells as the
# patch brings.
# The memory clocks' offsets against the schedule are measured by make check-clocks.
[[goal]]
figure = "cells_added"
max = 1203

[[goal]]
figure = "cells_removed"
max = 1094

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops become scan flops after synthesis and the chains are stitched in placement"

[[crossing]]
scheme = "reset"
from = ["xrst_n", "axi_aresetn"]
reason = "outside resets, asserted at once and released through the reset synchronizers of each domain"

# bump sites
# The bump plan of flow/bump_plan.tcl: a 25 um grid of 16 um pads, VDD and VSS alternating along
# rows and columns. Each pad feeds its rail along the M9 straps under it.
[power]
# feed points written by scripts/feed_points.py from flow/bump_plan.tcl and the grid of
# build/flow/pdn.odb: 27 VDD and 27 VSS bumps over the die
sources.VDD = [
  ["M9", 18.75, 6.9], ["M9", 18.75, 8.5], ["M9", 18.75, 10.1], ["M9", 18.75, 11.7],
  ["M9", 18.75, 13.3], ["M9", 18.75, 14.9], ["M9", 18.75, 16.5], ["M9", 18.75, 18.1],
  ["M9", 18.75, 19.7], ["M9", 12.5, 6.9], ["M9", 12.5, 8.5], ["M9", 12.5, 10.1],
  ["M9", 12.5, 11.7], ["M9", 12.5, 13.3], ["M9", 12.5, 14.9], ["M9", 12.5, 16.5],
  ["M9", 12.5, 18.1], ["M9", 12.5, 19.7], ["M9", 6.25, 6.9], ["M9", 6.25, 8.5],
  ["M9", 6.25, 10.1], ["M9", 6.25, 11.7], ["M9", 6.25, 13.3], ["M9", 6.25, 14.9],
  ["M9", 6.25, 16.5], ["M9", 6.25, 18.1], ["M9", 6.25, 19.7], ["M9", 18.75, 55.3],
  ["M9", 18.75, 56.9], ["M9", 18.75, 58.5], ["M9", 18.75, 60.1], ["M9", 18.75, 61.7],
  ["M9", 18.75, 63.3], ["M9", 18.75, 64.9], ["M9", 18.75, 66.5], ["M9", 18.75, 68.1],
  ["M9", 18.75, 69.7], ["M9", 12.5, 55.3], ["M9", 12.5, 56.9], ["M9", 12.5, 58.5],
  ["M9", 12.5, 60.1], ["M9", 12.5, 61.7], ["M9", 12.5, 63.3], ["M9", 12.5, 64.9],
  ["M9", 12.5, 66.5], ["M9", 12.5, 68.1], ["M9", 12.5, 69.7], ["M9", 6.25, 55.3],
  ["M9", 6.25, 56.9], ["M9", 6.25, 58.5], ["M9", 6.25, 60.1], ["M9", 6.25, 61.7],
  ["M9", 6.25, 63.3], ["M9", 6.25, 64.9], ["M9", 6.25, 66.5], ["M9", 6.25, 68.1],
  ["M9", 6.25, 69.7], ["M9", 18.75, 105.3], ["M9", 18.75, 106.9], ["M9", 18.75, 108.5],
  ["M9", 18.75, 110.1], ["M9", 18.75, 111.7], ["M9", 18.75, 113.3], ["M9", 18.75, 114.9],
  ["M9", 18.75, 116.5], ["M9", 18.75, 118.1], ["M9", 18.75, 119.7], ["M9", 12.5, 105.3],
  ["M9", 12.5, 106.9], ["M9", 12.5, 108.5], ["M9", 12.5, 110.1], ["M9", 12.5, 111.7],
  ["M9", 12.5, 113.3], ["M9", 12.5, 114.9], ["M9", 12.5, 116.5], ["M9", 12.5, 118.1],
  ["M9", 12.5, 119.7], ["M9", 6.25, 105.3], ["M9", 6.25, 106.9], ["M9", 6.25, 108.5],
  ["M9", 6.25, 110.1], ["M9", 6.25, 111.7], ["M9", 6.25, 113.3], ["M9", 6.25, 114.9],
  ["M9", 6.25, 116.5], ["M9", 6.25, 118.1], ["M9", 6.25, 119.7], ["M9", 43.75, 30.3],
  ["M9", 43.75, 31.9], ["M9", 43.75, 33.5], ["M9", 43.75, 35.1], ["M9", 43.75, 36.7],
  ["M9", 43.75, 38.3], ["M9", 43.75, 39.9], ["M9", 43.75, 41.5], ["M9", 43.75, 43.1],
  ["M9", 43.75, 44.7], ["M9", 37.5, 30.3], ["M9", 37.5, 31.9], ["M9", 37.5, 33.5],
  ["M9", 37.5, 35.1], ["M9", 37.5, 36.7], ["M9", 37.5, 38.3], ["M9", 37.5, 39.9],
  ["M9", 37.5, 41.5], ["M9", 37.5, 43.1], ["M9", 37.5, 44.7], ["M9", 31.25, 30.3],
  ["M9", 31.25, 31.9], ["M9", 31.25, 33.5], ["M9", 31.25, 35.1], ["M9", 31.25, 36.7],
  ["M9", 31.25, 38.3], ["M9", 31.25, 39.9], ["M9", 31.25, 41.5], ["M9", 31.25, 43.1],
  ["M9", 31.25, 44.7], ["M9", 43.75, 80.3], ["M9", 43.75, 81.9], ["M9", 43.75, 83.5],
  ["M9", 43.75, 85.1], ["M9", 43.75, 86.7], ["M9", 43.75, 88.3], ["M9", 43.75, 89.9],
  ["M9", 43.75, 91.5], ["M9", 43.75, 93.1], ["M9", 43.75, 94.7], ["M9", 37.5, 80.3],
  ["M9", 37.5, 81.9], ["M9", 37.5, 83.5], ["M9", 37.5, 85.1], ["M9", 37.5, 86.7],
  ["M9", 37.5, 88.3], ["M9", 37.5, 89.9], ["M9", 37.5, 91.5], ["M9", 37.5, 93.1],
  ["M9", 37.5, 94.7], ["M9", 31.25, 80.3], ["M9", 31.25, 81.9], ["M9", 31.25, 83.5],
  ["M9", 31.25, 85.1], ["M9", 31.25, 86.7], ["M9", 31.25, 88.3], ["M9", 31.25, 89.9],
  ["M9", 31.25, 91.5], ["M9", 31.25, 93.1], ["M9", 31.25, 94.7], ["M9", 43.75, 130.3],
  ["M9", 37.5, 130.3], ["M9", 31.25, 130.3], ["M9", 68.75, 6.9], ["M9", 68.75, 8.5],
  ["M9", 68.75, 10.1], ["M9", 68.75, 11.7], ["M9", 68.75, 13.3], ["M9", 68.75, 14.9],
  ["M9", 68.75, 16.5], ["M9", 68.75, 18.1], ["M9", 68.75, 19.7], ["M9", 62.5, 6.9],
  ["M9", 62.5, 8.5], ["M9", 62.5, 10.1], ["M9", 62.5, 11.7], ["M9", 62.5, 13.3],
  ["M9", 62.5, 14.9], ["M9", 62.5, 16.5], ["M9", 62.5, 18.1], ["M9", 62.5, 19.7],
  ["M9", 56.25, 6.9], ["M9", 56.25, 8.5], ["M9", 56.25, 10.1], ["M9", 56.25, 11.7],
  ["M9", 56.25, 13.3], ["M9", 56.25, 14.9], ["M9", 56.25, 16.5], ["M9", 56.25, 18.1],
  ["M9", 56.25, 19.7], ["M9", 68.75, 55.3], ["M9", 68.75, 56.9], ["M9", 68.75, 58.5],
  ["M9", 68.75, 60.1], ["M9", 68.75, 61.7], ["M9", 68.75, 63.3], ["M9", 68.75, 64.9],
  ["M9", 68.75, 66.5], ["M9", 68.75, 68.1], ["M9", 68.75, 69.7], ["M9", 62.5, 55.3],
  ["M9", 62.5, 56.9], ["M9", 62.5, 58.5], ["M9", 62.5, 60.1], ["M9", 62.5, 61.7],
  ["M9", 62.5, 63.3], ["M9", 62.5, 64.9], ["M9", 62.5, 66.5], ["M9", 62.5, 68.1],
  ["M9", 62.5, 69.7], ["M9", 56.25, 55.3], ["M9", 56.25, 56.9], ["M9", 56.25, 58.5],
  ["M9", 56.25, 60.1], ["M9", 56.25, 61.7], ["M9", 56.25, 63.3], ["M9", 56.25, 64.9],
  ["M9", 56.25, 66.5], ["M9", 56.25, 68.1], ["M9", 56.25, 69.7], ["M9", 68.75, 105.3],
  ["M9", 68.75, 106.9], ["M9", 68.75, 108.5], ["M9", 68.75, 110.1], ["M9", 68.75, 111.7],
  ["M9", 68.75, 113.3], ["M9", 68.75, 114.9], ["M9", 68.75, 116.5], ["M9", 68.75, 118.1],
  ["M9", 68.75, 119.7], ["M9", 62.5, 105.3], ["M9", 62.5, 106.9], ["M9", 62.5, 108.5],
  ["M9", 62.5, 110.1], ["M9", 62.5, 111.7], ["M9", 62.5, 113.3], ["M9", 62.5, 114.9],
  ["M9", 62.5, 116.5], ["M9", 62.5, 118.1], ["M9", 62.5, 119.7], ["M9", 56.25, 105.3],
  ["M9", 56.25, 106.9], ["M9", 56.25, 108.5], ["M9", 56.25, 110.1], ["M9", 56.25, 111.7],
  ["M9", 56.25, 113.3], ["M9", 56.25, 114.9], ["M9", 56.25, 116.5], ["M9", 56.25, 118.1],
  ["M9", 56.25, 119.7], ["M9", 93.75, 30.3], ["M9", 93.75, 31.9], ["M9", 93.75, 33.5],
  ["M9", 93.75, 35.1], ["M9", 93.75, 36.7], ["M9", 93.75, 38.3], ["M9", 93.75, 39.9],
  ["M9", 93.75, 41.5], ["M9", 93.75, 43.1], ["M9", 93.75, 44.7], ["M9", 87.5, 30.3],
  ["M9", 87.5, 31.9], ["M9", 87.5, 33.5], ["M9", 87.5, 35.1], ["M9", 87.5, 36.7],
  ["M9", 87.5, 38.3], ["M9", 87.5, 39.9], ["M9", 87.5, 41.5], ["M9", 87.5, 43.1],
  ["M9", 87.5, 44.7], ["M9", 81.25, 30.3], ["M9", 81.25, 31.9], ["M9", 81.25, 33.5],
  ["M9", 81.25, 35.1], ["M9", 81.25, 36.7], ["M9", 81.25, 38.3], ["M9", 81.25, 39.9],
  ["M9", 81.25, 41.5], ["M9", 81.25, 43.1], ["M9", 81.25, 44.7], ["M9", 93.75, 80.3],
  ["M9", 93.75, 81.9], ["M9", 93.75, 83.5], ["M9", 93.75, 85.1], ["M9", 93.75, 86.7],
  ["M9", 93.75, 88.3], ["M9", 93.75, 89.9], ["M9", 93.75, 91.5], ["M9", 93.75, 93.1],
  ["M9", 93.75, 94.7], ["M9", 87.5, 80.3], ["M9", 87.5, 81.9], ["M9", 87.5, 83.5],
  ["M9", 87.5, 85.1], ["M9", 87.5, 86.7], ["M9", 87.5, 88.3], ["M9", 87.5, 89.9],
  ["M9", 87.5, 91.5], ["M9", 87.5, 93.1], ["M9", 87.5, 94.7], ["M9", 81.25, 80.3],
  ["M9", 81.25, 81.9], ["M9", 81.25, 83.5], ["M9", 81.25, 85.1], ["M9", 81.25, 86.7],
  ["M9", 81.25, 88.3], ["M9", 81.25, 89.9], ["M9", 81.25, 91.5], ["M9", 81.25, 93.1],
  ["M9", 81.25, 94.7], ["M9", 93.75, 130.3], ["M9", 87.5, 130.3], ["M9", 81.25, 130.3],
  ["M9", 118.75, 6.9], ["M9", 118.75, 8.5], ["M9", 118.75, 10.1], ["M9", 118.75, 11.7],
  ["M9", 118.75, 13.3], ["M9", 118.75, 14.9], ["M9", 118.75, 16.5], ["M9", 118.75, 18.1],
  ["M9", 118.75, 19.7], ["M9", 112.5, 6.9], ["M9", 112.5, 8.5], ["M9", 112.5, 10.1],
  ["M9", 112.5, 11.7], ["M9", 112.5, 13.3], ["M9", 112.5, 14.9], ["M9", 112.5, 16.5],
  ["M9", 112.5, 18.1], ["M9", 112.5, 19.7], ["M9", 106.25, 6.9], ["M9", 106.25, 8.5],
  ["M9", 106.25, 10.1], ["M9", 106.25, 11.7], ["M9", 106.25, 13.3], ["M9", 106.25, 14.9],
  ["M9", 106.25, 16.5], ["M9", 106.25, 18.1], ["M9", 106.25, 19.7], ["M9", 118.75, 55.3],
  ["M9", 118.75, 56.9], ["M9", 118.75, 58.5], ["M9", 118.75, 60.1], ["M9", 118.75, 61.7],
  ["M9", 118.75, 63.3], ["M9", 118.75, 64.9], ["M9", 118.75, 66.5], ["M9", 118.75, 68.1],
  ["M9", 118.75, 69.7], ["M9", 112.5, 55.3], ["M9", 112.5, 56.9], ["M9", 112.5, 58.5],
  ["M9", 112.5, 60.1], ["M9", 112.5, 61.7], ["M9", 112.5, 63.3], ["M9", 112.5, 64.9],
  ["M9", 112.5, 66.5], ["M9", 112.5, 68.1], ["M9", 112.5, 69.7], ["M9", 106.25, 55.3],
  ["M9", 106.25, 56.9], ["M9", 106.25, 58.5], ["M9", 106.25, 60.1], ["M9", 106.25, 61.7],
  ["M9", 106.25, 63.3], ["M9", 106.25, 64.9], ["M9", 106.25, 66.5], ["M9", 106.25, 68.1],
  ["M9", 106.25, 69.7], ["M9", 118.75, 105.3], ["M9", 118.75, 106.9], ["M9", 118.75, 108.5],
  ["M9", 118.75, 110.1], ["M9", 118.75, 111.7], ["M9", 118.75, 113.3], ["M9", 118.75, 114.9],
  ["M9", 118.75, 116.5], ["M9", 118.75, 118.1], ["M9", 118.75, 119.7], ["M9", 112.5, 105.3],
  ["M9", 112.5, 106.9], ["M9", 112.5, 108.5], ["M9", 112.5, 110.1], ["M9", 112.5, 111.7],
  ["M9", 112.5, 113.3], ["M9", 112.5, 114.9], ["M9", 112.5, 116.5], ["M9", 112.5, 118.1],
  ["M9", 112.5, 119.7], ["M9", 106.25, 105.3], ["M9", 106.25, 106.9], ["M9", 106.25, 108.5],
  ["M9", 106.25, 110.1], ["M9", 106.25, 111.7], ["M9", 106.25, 113.3], ["M9", 106.25, 114.9],
  ["M9", 106.25, 116.5], ["M9", 106.25, 118.1], ["M9", 106.25, 119.7], ["M9", 143.75, 30.3],
  ["M9", 143.75, 31.9], ["M9", 143.75, 33.5], ["M9", 143.75, 35.1], ["M9", 143.75, 36.7],
  ["M9", 143.75, 38.3], ["M9", 143.75, 39.9], ["M9", 143.75, 41.5], ["M9", 143.75, 43.1],
  ["M9", 143.75, 44.7], ["M9", 137.5, 30.3], ["M9", 137.5, 31.9], ["M9", 137.5, 33.5],
  ["M9", 137.5, 35.1], ["M9", 137.5, 36.7], ["M9", 137.5, 38.3], ["M9", 137.5, 39.9],
  ["M9", 137.5, 41.5], ["M9", 137.5, 43.1], ["M9", 137.5, 44.7], ["M9", 131.25, 30.3],
  ["M9", 131.25, 31.9], ["M9", 131.25, 33.5], ["M9", 131.25, 35.1], ["M9", 131.25, 36.7],
  ["M9", 131.25, 38.3], ["M9", 131.25, 39.9], ["M9", 131.25, 41.5], ["M9", 131.25, 43.1],
  ["M9", 131.25, 44.7], ["M9", 143.75, 80.3], ["M9", 143.75, 81.9], ["M9", 143.75, 83.5],
  ["M9", 143.75, 85.1], ["M9", 143.75, 86.7], ["M9", 143.75, 88.3], ["M9", 143.75, 89.9],
  ["M9", 143.75, 91.5], ["M9", 143.75, 93.1], ["M9", 143.75, 94.7], ["M9", 137.5, 80.3],
  ["M9", 137.5, 81.9], ["M9", 137.5, 83.5], ["M9", 137.5, 85.1], ["M9", 137.5, 86.7],
  ["M9", 137.5, 88.3], ["M9", 137.5, 89.9], ["M9", 137.5, 91.5], ["M9", 137.5, 93.1],
  ["M9", 137.5, 94.7], ["M9", 131.25, 80.3], ["M9", 131.25, 81.9], ["M9", 131.25, 83.5],
  ["M9", 131.25, 85.1], ["M9", 131.25, 86.7], ["M9", 131.25, 88.3], ["M9", 131.25, 89.9],
  ["M9", 131.25, 91.5], ["M9", 131.25, 93.1], ["M9", 131.25, 94.7], ["M9", 143.75, 130.3],
  ["M9", 137.5, 130.3], ["M9", 131.25, 130.3], ["M9", 168.75, 6.9], ["M9", 168.75, 8.5],
  ["M9", 168.75, 10.1], ["M9", 168.75, 11.7], ["M9", 168.75, 13.3], ["M9", 168.75, 14.9],
  ["M9", 168.75, 16.5], ["M9", 168.75, 18.1], ["M9", 168.75, 19.7], ["M9", 162.5, 6.9],
  ["M9", 162.5, 8.5], ["M9", 162.5, 10.1], ["M9", 162.5, 11.7], ["M9", 162.5, 13.3],
  ["M9", 162.5, 14.9], ["M9", 162.5, 16.5], ["M9", 162.5, 18.1], ["M9", 162.5, 19.7],
  ["M9", 156.25, 6.9], ["M9", 156.25, 8.5], ["M9", 156.25, 10.1], ["M9", 156.25, 11.7],
  ["M9", 156.25, 13.3], ["M9", 156.25, 14.9], ["M9", 156.25, 16.5], ["M9", 156.25, 18.1],
  ["M9", 156.25, 19.7], ["M9", 168.75, 55.3], ["M9", 168.75, 56.9], ["M9", 168.75, 58.5],
  ["M9", 168.75, 60.1], ["M9", 168.75, 61.7], ["M9", 168.75, 63.3], ["M9", 168.75, 64.9],
  ["M9", 168.75, 66.5], ["M9", 168.75, 68.1], ["M9", 168.75, 69.7], ["M9", 162.5, 55.3],
  ["M9", 162.5, 56.9], ["M9", 162.5, 58.5], ["M9", 162.5, 60.1], ["M9", 162.5, 61.7],
  ["M9", 162.5, 63.3], ["M9", 162.5, 64.9], ["M9", 162.5, 66.5], ["M9", 162.5, 68.1],
  ["M9", 162.5, 69.7], ["M9", 156.25, 55.3], ["M9", 156.25, 56.9], ["M9", 156.25, 58.5],
  ["M9", 156.25, 60.1], ["M9", 156.25, 61.7], ["M9", 156.25, 63.3], ["M9", 156.25, 64.9],
  ["M9", 156.25, 66.5], ["M9", 156.25, 68.1], ["M9", 156.25, 69.7], ["M9", 168.75, 105.3],
  ["M9", 168.75, 106.9], ["M9", 168.75, 108.5], ["M9", 168.75, 110.1], ["M9", 168.75, 111.7],
  ["M9", 168.75, 113.3], ["M9", 168.75, 114.9], ["M9", 168.75, 116.5], ["M9", 168.75, 118.1],
  ["M9", 168.75, 119.7], ["M9", 162.5, 105.3], ["M9", 162.5, 106.9], ["M9", 162.5, 108.5],
  ["M9", 162.5, 110.1], ["M9", 162.5, 111.7], ["M9", 162.5, 113.3], ["M9", 162.5, 114.9],
  ["M9", 162.5, 116.5], ["M9", 162.5, 118.1], ["M9", 162.5, 119.7], ["M9", 156.25, 105.3],
  ["M9", 156.25, 106.9], ["M9", 156.25, 108.5], ["M9", 156.25, 110.1], ["M9", 156.25, 111.7],
  ["M9", 156.25, 113.3], ["M9", 156.25, 114.9], ["M9", 156.25, 116.5], ["M9", 156.25, 118.1],
  ["M9", 156.25, 119.7], ["M9", 193.75, 30.3], ["M9", 193.75, 31.9], ["M9", 193.75, 33.5],
  ["M9", 193.75, 35.1], ["M9", 193.75, 36.7], ["M9", 193.75, 38.3], ["M9", 193.75, 39.9],
  ["M9", 193.75, 41.5], ["M9", 193.75, 43.1], ["M9", 193.75, 44.7], ["M9", 187.5, 30.3],
  ["M9", 187.5, 31.9], ["M9", 187.5, 33.5], ["M9", 187.5, 35.1], ["M9", 187.5, 36.7],
  ["M9", 187.5, 38.3], ["M9", 187.5, 39.9], ["M9", 187.5, 41.5], ["M9", 187.5, 43.1],
  ["M9", 187.5, 44.7], ["M9", 181.25, 30.3], ["M9", 181.25, 31.9], ["M9", 181.25, 33.5],
  ["M9", 181.25, 35.1], ["M9", 181.25, 36.7], ["M9", 181.25, 38.3], ["M9", 181.25, 39.9],
  ["M9", 181.25, 41.5], ["M9", 181.25, 43.1], ["M9", 181.25, 44.7], ["M9", 193.75, 80.3],
  ["M9", 193.75, 81.9], ["M9", 193.75, 83.5], ["M9", 193.75, 85.1], ["M9", 193.75, 86.7],
  ["M9", 193.75, 88.3], ["M9", 193.75, 89.9], ["M9", 193.75, 91.5], ["M9", 193.75, 93.1],
  ["M9", 193.75, 94.7], ["M9", 187.5, 80.3], ["M9", 187.5, 81.9], ["M9", 187.5, 83.5],
  ["M9", 187.5, 85.1], ["M9", 187.5, 86.7], ["M9", 187.5, 88.3], ["M9", 187.5, 89.9],
  ["M9", 187.5, 91.5], ["M9", 187.5, 93.1], ["M9", 187.5, 94.7], ["M9", 181.25, 80.3],
  ["M9", 181.25, 81.9], ["M9", 181.25, 83.5], ["M9", 181.25, 85.1], ["M9", 181.25, 86.7],
  ["M9", 181.25, 88.3], ["M9", 181.25, 89.9], ["M9", 181.25, 91.5], ["M9", 181.25, 93.1],
  ["M9", 181.25, 94.7], ["M9", 193.75, 130.3], ["M9", 187.5, 130.3], ["M9", 181.25, 130.3],
  ["M9", 212.5, 6.9], ["M9", 212.5, 8.5], ["M9", 212.5, 10.1], ["M9", 212.5, 11.7],
  ["M9", 212.5, 13.3], ["M9", 212.5, 14.9], ["M9", 212.5, 16.5], ["M9", 212.5, 18.1],
  ["M9", 212.5, 19.7], ["M9", 206.25, 6.9], ["M9", 206.25, 8.5], ["M9", 206.25, 10.1],
  ["M9", 206.25, 11.7], ["M9", 206.25, 13.3], ["M9", 206.25, 14.9], ["M9", 206.25, 16.5],
  ["M9", 206.25, 18.1], ["M9", 206.25, 19.7], ["M9", 212.5, 55.3], ["M9", 212.5, 56.9],
  ["M9", 212.5, 58.5], ["M9", 212.5, 60.1], ["M9", 212.5, 61.7], ["M9", 212.5, 63.3],
  ["M9", 212.5, 64.9], ["M9", 212.5, 66.5], ["M9", 212.5, 68.1], ["M9", 212.5, 69.7],
  ["M9", 206.25, 55.3], ["M9", 206.25, 56.9], ["M9", 206.25, 58.5], ["M9", 206.25, 60.1],
  ["M9", 206.25, 61.7], ["M9", 206.25, 63.3], ["M9", 206.25, 64.9], ["M9", 206.25, 66.5],
  ["M9", 206.25, 68.1], ["M9", 206.25, 69.7], ["M9", 212.5, 105.3], ["M9", 212.5, 106.9],
  ["M9", 212.5, 108.5], ["M9", 212.5, 110.1], ["M9", 212.5, 111.7], ["M9", 212.5, 113.3],
  ["M9", 212.5, 114.9], ["M9", 212.5, 116.5], ["M9", 212.5, 118.1], ["M9", 212.5, 119.7],
  ["M9", 206.25, 105.3], ["M9", 206.25, 106.9], ["M9", 206.25, 108.5], ["M9", 206.25, 110.1],
  ["M9", 206.25, 111.7], ["M9", 206.25, 113.3], ["M9", 206.25, 114.9], ["M9", 206.25, 116.5],
  ["M9", 206.25, 118.1], ["M9", 206.25, 119.7],
]
sources.VSS = [
  ["M9", 15.625, 30.3], ["M9", 15.625, 31.9], ["M9", 15.625, 33.5], ["M9", 15.625, 35.1],
  ["M9", 15.625, 36.7], ["M9", 15.625, 38.3], ["M9", 15.625, 39.9], ["M9", 15.625, 41.5],
  ["M9", 15.625, 43.1], ["M9", 15.625, 44.7], ["M9", 9.375, 30.3], ["M9", 9.375, 31.9],
  ["M9", 9.375, 33.5], ["M9", 9.375, 35.1], ["M9", 9.375, 36.7], ["M9", 9.375, 38.3],
  ["M9", 9.375, 39.9], ["M9", 9.375, 41.5], ["M9", 9.375, 43.1], ["M9", 9.375, 44.7],
  ["M9", 15.625, 80.3], ["M9", 15.625, 81.9], ["M9", 15.625, 83.5], ["M9", 15.625, 85.1],
  ["M9", 15.625, 86.7], ["M9", 15.625, 88.3], ["M9", 15.625, 89.9], ["M9", 15.625, 91.5],
  ["M9", 15.625, 93.1], ["M9", 15.625, 94.7], ["M9", 9.375, 80.3], ["M9", 9.375, 81.9],
  ["M9", 9.375, 83.5], ["M9", 9.375, 85.1], ["M9", 9.375, 86.7], ["M9", 9.375, 88.3],
  ["M9", 9.375, 89.9], ["M9", 9.375, 91.5], ["M9", 9.375, 93.1], ["M9", 9.375, 94.7],
  ["M9", 15.625, 130.3], ["M9", 15.625, 131.9], ["M9", 15.625, 133.5], ["M9", 9.375, 130.3],
  ["M9", 9.375, 131.9], ["M9", 9.375, 133.5], ["M9", 40.625, 5.3], ["M9", 40.625, 6.9],
  ["M9", 40.625, 8.5], ["M9", 40.625, 10.1], ["M9", 40.625, 11.7], ["M9", 40.625, 13.3],
  ["M9", 40.625, 14.9], ["M9", 40.625, 16.5], ["M9", 40.625, 18.1], ["M9", 40.625, 19.7],
  ["M9", 34.375, 5.3], ["M9", 34.375, 6.9], ["M9", 34.375, 8.5], ["M9", 34.375, 10.1],
  ["M9", 34.375, 11.7], ["M9", 34.375, 13.3], ["M9", 34.375, 14.9], ["M9", 34.375, 16.5],
  ["M9", 34.375, 18.1], ["M9", 34.375, 19.7], ["M9", 40.625, 55.3], ["M9", 40.625, 56.9],
  ["M9", 40.625, 58.5], ["M9", 40.625, 60.1], ["M9", 40.625, 61.7], ["M9", 40.625, 63.3],
  ["M9", 40.625, 64.9], ["M9", 40.625, 66.5], ["M9", 40.625, 68.1], ["M9", 40.625, 69.7],
  ["M9", 34.375, 55.3], ["M9", 34.375, 56.9], ["M9", 34.375, 58.5], ["M9", 34.375, 60.1],
  ["M9", 34.375, 61.7], ["M9", 34.375, 63.3], ["M9", 34.375, 64.9], ["M9", 34.375, 66.5],
  ["M9", 34.375, 68.1], ["M9", 34.375, 69.7], ["M9", 40.625, 105.3], ["M9", 40.625, 106.9],
  ["M9", 40.625, 108.5], ["M9", 40.625, 110.1], ["M9", 40.625, 111.7], ["M9", 40.625, 113.3],
  ["M9", 40.625, 114.9], ["M9", 40.625, 116.5], ["M9", 40.625, 118.1], ["M9", 40.625, 119.7],
  ["M9", 34.375, 105.3], ["M9", 34.375, 106.9], ["M9", 34.375, 108.5], ["M9", 34.375, 110.1],
  ["M9", 34.375, 111.7], ["M9", 34.375, 113.3], ["M9", 34.375, 114.9], ["M9", 34.375, 116.5],
  ["M9", 34.375, 118.1], ["M9", 34.375, 119.7], ["M9", 65.625, 30.3], ["M9", 65.625, 31.9],
  ["M9", 65.625, 33.5], ["M9", 65.625, 35.1], ["M9", 65.625, 36.7], ["M9", 65.625, 38.3],
  ["M9", 65.625, 39.9], ["M9", 65.625, 41.5], ["M9", 65.625, 43.1], ["M9", 65.625, 44.7],
  ["M9", 59.375, 30.3], ["M9", 59.375, 31.9], ["M9", 59.375, 33.5], ["M9", 59.375, 35.1],
  ["M9", 59.375, 36.7], ["M9", 59.375, 38.3], ["M9", 59.375, 39.9], ["M9", 59.375, 41.5],
  ["M9", 59.375, 43.1], ["M9", 59.375, 44.7], ["M9", 65.625, 80.3], ["M9", 65.625, 81.9],
  ["M9", 65.625, 83.5], ["M9", 65.625, 85.1], ["M9", 65.625, 86.7], ["M9", 65.625, 88.3],
  ["M9", 65.625, 89.9], ["M9", 65.625, 91.5], ["M9", 65.625, 93.1], ["M9", 65.625, 94.7],
  ["M9", 59.375, 80.3], ["M9", 59.375, 81.9], ["M9", 59.375, 83.5], ["M9", 59.375, 85.1],
  ["M9", 59.375, 86.7], ["M9", 59.375, 88.3], ["M9", 59.375, 89.9], ["M9", 59.375, 91.5],
  ["M9", 59.375, 93.1], ["M9", 59.375, 94.7], ["M9", 65.625, 130.3], ["M9", 65.625, 131.9],
  ["M9", 65.625, 133.5], ["M9", 59.375, 130.3], ["M9", 59.375, 131.9], ["M9", 59.375, 133.5],
  ["M9", 90.625, 5.3], ["M9", 90.625, 6.9], ["M9", 90.625, 8.5], ["M9", 90.625, 10.1],
  ["M9", 90.625, 11.7], ["M9", 90.625, 13.3], ["M9", 90.625, 14.9], ["M9", 90.625, 16.5],
  ["M9", 90.625, 18.1], ["M9", 90.625, 19.7], ["M9", 84.375, 5.3], ["M9", 84.375, 6.9],
  ["M9", 84.375, 8.5], ["M9", 84.375, 10.1], ["M9", 84.375, 11.7], ["M9", 84.375, 13.3],
  ["M9", 84.375, 14.9], ["M9", 84.375, 16.5], ["M9", 84.375, 18.1], ["M9", 84.375, 19.7],
  ["M9", 90.625, 55.3], ["M9", 90.625, 56.9], ["M9", 90.625, 58.5], ["M9", 90.625, 60.1],
  ["M9", 90.625, 61.7], ["M9", 90.625, 63.3], ["M9", 90.625, 64.9], ["M9", 90.625, 66.5],
  ["M9", 90.625, 68.1], ["M9", 90.625, 69.7], ["M9", 84.375, 55.3], ["M9", 84.375, 56.9],
  ["M9", 84.375, 58.5], ["M9", 84.375, 60.1], ["M9", 84.375, 61.7], ["M9", 84.375, 63.3],
  ["M9", 84.375, 64.9], ["M9", 84.375, 66.5], ["M9", 84.375, 68.1], ["M9", 84.375, 69.7],
  ["M9", 90.625, 105.3], ["M9", 90.625, 106.9], ["M9", 90.625, 108.5], ["M9", 90.625, 110.1],
  ["M9", 90.625, 111.7], ["M9", 90.625, 113.3], ["M9", 90.625, 114.9], ["M9", 90.625, 116.5],
  ["M9", 90.625, 118.1], ["M9", 90.625, 119.7], ["M9", 84.375, 105.3], ["M9", 84.375, 106.9],
  ["M9", 84.375, 108.5], ["M9", 84.375, 110.1], ["M9", 84.375, 111.7], ["M9", 84.375, 113.3],
  ["M9", 84.375, 114.9], ["M9", 84.375, 116.5], ["M9", 84.375, 118.1], ["M9", 84.375, 119.7],
  ["M9", 115.625, 30.3], ["M9", 115.625, 31.9], ["M9", 115.625, 33.5], ["M9", 115.625, 35.1],
  ["M9", 115.625, 36.7], ["M9", 115.625, 38.3], ["M9", 115.625, 39.9], ["M9", 115.625, 41.5],
  ["M9", 115.625, 43.1], ["M9", 115.625, 44.7], ["M9", 109.375, 30.3], ["M9", 109.375, 31.9],
  ["M9", 109.375, 33.5], ["M9", 109.375, 35.1], ["M9", 109.375, 36.7], ["M9", 109.375, 38.3],
  ["M9", 109.375, 39.9], ["M9", 109.375, 41.5], ["M9", 109.375, 43.1], ["M9", 109.375, 44.7],
  ["M9", 115.625, 80.3], ["M9", 115.625, 81.9], ["M9", 115.625, 83.5], ["M9", 115.625, 85.1],
  ["M9", 115.625, 86.7], ["M9", 115.625, 88.3], ["M9", 115.625, 89.9], ["M9", 115.625, 91.5],
  ["M9", 115.625, 93.1], ["M9", 115.625, 94.7], ["M9", 109.375, 80.3], ["M9", 109.375, 81.9],
  ["M9", 109.375, 83.5], ["M9", 109.375, 85.1], ["M9", 109.375, 86.7], ["M9", 109.375, 88.3],
  ["M9", 109.375, 89.9], ["M9", 109.375, 91.5], ["M9", 109.375, 93.1], ["M9", 109.375, 94.7],
  ["M9", 115.625, 130.3], ["M9", 115.625, 131.9], ["M9", 115.625, 133.5], ["M9", 109.375, 130.3],
  ["M9", 109.375, 131.9], ["M9", 109.375, 133.5], ["M9", 140.625, 5.3], ["M9", 140.625, 6.9],
  ["M9", 140.625, 8.5], ["M9", 140.625, 10.1], ["M9", 140.625, 11.7], ["M9", 140.625, 13.3],
  ["M9", 140.625, 14.9], ["M9", 140.625, 16.5], ["M9", 140.625, 18.1], ["M9", 140.625, 19.7],
  ["M9", 134.375, 5.3], ["M9", 134.375, 6.9], ["M9", 134.375, 8.5], ["M9", 134.375, 10.1],
  ["M9", 134.375, 11.7], ["M9", 134.375, 13.3], ["M9", 134.375, 14.9], ["M9", 134.375, 16.5],
  ["M9", 134.375, 18.1], ["M9", 134.375, 19.7], ["M9", 140.625, 55.3], ["M9", 140.625, 56.9],
  ["M9", 140.625, 58.5], ["M9", 140.625, 60.1], ["M9", 140.625, 61.7], ["M9", 140.625, 63.3],
  ["M9", 140.625, 64.9], ["M9", 140.625, 66.5], ["M9", 140.625, 68.1], ["M9", 140.625, 69.7],
  ["M9", 134.375, 55.3], ["M9", 134.375, 56.9], ["M9", 134.375, 58.5], ["M9", 134.375, 60.1],
  ["M9", 134.375, 61.7], ["M9", 134.375, 63.3], ["M9", 134.375, 64.9], ["M9", 134.375, 66.5],
  ["M9", 134.375, 68.1], ["M9", 134.375, 69.7], ["M9", 140.625, 105.3], ["M9", 140.625, 106.9],
  ["M9", 140.625, 108.5], ["M9", 140.625, 110.1], ["M9", 140.625, 111.7], ["M9", 140.625, 113.3],
  ["M9", 140.625, 114.9], ["M9", 140.625, 116.5], ["M9", 140.625, 118.1], ["M9", 140.625, 119.7],
  ["M9", 134.375, 105.3], ["M9", 134.375, 106.9], ["M9", 134.375, 108.5], ["M9", 134.375, 110.1],
  ["M9", 134.375, 111.7], ["M9", 134.375, 113.3], ["M9", 134.375, 114.9], ["M9", 134.375, 116.5],
  ["M9", 134.375, 118.1], ["M9", 134.375, 119.7], ["M9", 165.625, 30.3], ["M9", 165.625, 31.9],
  ["M9", 165.625, 33.5], ["M9", 165.625, 35.1], ["M9", 165.625, 36.7], ["M9", 165.625, 38.3],
  ["M9", 165.625, 39.9], ["M9", 165.625, 41.5], ["M9", 165.625, 43.1], ["M9", 165.625, 44.7],
  ["M9", 159.375, 30.3], ["M9", 159.375, 31.9], ["M9", 159.375, 33.5], ["M9", 159.375, 35.1],
  ["M9", 159.375, 36.7], ["M9", 159.375, 38.3], ["M9", 159.375, 39.9], ["M9", 159.375, 41.5],
  ["M9", 159.375, 43.1], ["M9", 159.375, 44.7], ["M9", 165.625, 80.3], ["M9", 165.625, 81.9],
  ["M9", 165.625, 83.5], ["M9", 165.625, 85.1], ["M9", 165.625, 86.7], ["M9", 165.625, 88.3],
  ["M9", 165.625, 89.9], ["M9", 165.625, 91.5], ["M9", 165.625, 93.1], ["M9", 165.625, 94.7],
  ["M9", 159.375, 80.3], ["M9", 159.375, 81.9], ["M9", 159.375, 83.5], ["M9", 159.375, 85.1],
  ["M9", 159.375, 86.7], ["M9", 159.375, 88.3], ["M9", 159.375, 89.9], ["M9", 159.375, 91.5],
  ["M9", 159.375, 93.1], ["M9", 159.375, 94.7], ["M9", 165.625, 130.3], ["M9", 165.625, 131.9],
  ["M9", 165.625, 133.5], ["M9", 159.375, 130.3], ["M9", 159.375, 131.9], ["M9", 159.375, 133.5],
  ["M9", 190.625, 5.3], ["M9", 190.625, 6.9], ["M9", 190.625, 8.5], ["M9", 190.625, 10.1],
  ["M9", 190.625, 11.7], ["M9", 190.625, 13.3], ["M9", 190.625, 14.9], ["M9", 190.625, 16.5],
  ["M9", 190.625, 18.1], ["M9", 190.625, 19.7], ["M9", 184.375, 5.3], ["M9", 184.375, 6.9],
  ["M9", 184.375, 8.5], ["M9", 184.375, 10.1], ["M9", 184.375, 11.7], ["M9", 184.375, 13.3],
  ["M9", 184.375, 14.9], ["M9", 184.375, 16.5], ["M9", 184.375, 18.1], ["M9", 184.375, 19.7],
  ["M9", 190.625, 55.3], ["M9", 190.625, 56.9], ["M9", 190.625, 58.5], ["M9", 190.625, 60.1],
  ["M9", 190.625, 61.7], ["M9", 190.625, 63.3], ["M9", 190.625, 64.9], ["M9", 190.625, 66.5],
  ["M9", 190.625, 68.1], ["M9", 190.625, 69.7], ["M9", 184.375, 55.3], ["M9", 184.375, 56.9],
  ["M9", 184.375, 58.5], ["M9", 184.375, 60.1], ["M9", 184.375, 61.7], ["M9", 184.375, 63.3],
  ["M9", 184.375, 64.9], ["M9", 184.375, 66.5], ["M9", 184.375, 68.1], ["M9", 184.375, 69.7],
  ["M9", 190.625, 105.3], ["M9", 190.625, 106.9], ["M9", 190.625, 108.5], ["M9", 190.625, 110.1],
  ["M9", 190.625, 111.7], ["M9", 190.625, 113.3], ["M9", 190.625, 114.9], ["M9", 190.625, 116.5],
  ["M9", 190.625, 118.1], ["M9", 190.625, 119.7], ["M9", 184.375, 105.3], ["M9", 184.375, 106.9],
  ["M9", 184.375, 108.5], ["M9", 184.375, 110.1], ["M9", 184.375, 111.7], ["M9", 184.375, 113.3],
  ["M9", 184.375, 114.9], ["M9", 184.375, 116.5], ["M9", 184.375, 118.1], ["M9", 184.375, 119.7],
  ["M9", 209.375, 30.3], ["M9", 209.375, 31.9], ["M9", 209.375, 33.5], ["M9", 209.375, 35.1],
  ["M9", 209.375, 36.7], ["M9", 209.375, 38.3], ["M9", 209.375, 39.9], ["M9", 209.375, 41.5],
  ["M9", 209.375, 43.1], ["M9", 209.375, 44.7], ["M9", 209.375, 80.3], ["M9", 209.375, 81.9],
  ["M9", 209.375, 83.5], ["M9", 209.375, 85.1], ["M9", 209.375, 86.7], ["M9", 209.375, 88.3],
  ["M9", 209.375, 89.9], ["M9", 209.375, 91.5], ["M9", 209.375, 93.1], ["M9", 209.375, 94.7],
  ["M9", 209.375, 130.3], ["M9", 209.375, 131.9], ["M9", 209.375, 133.5],
]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of every response is low"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is 32 bits wide and address bits 1:0 are ignored, as the interface specification states"
