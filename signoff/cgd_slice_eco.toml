include = "signoff/cgd_slice.limits.toml"
name = "cgd_slice_eco"
design = "designs/cgd_slice_eco.json"

[vars]
layout = "build/eco"
frozen = "build/cgd_slice"

[files]
synth = "build/eco/synth/synth.v"
def = "$layout/11_final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cgd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgd_slice_shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dl_addr[7]"]
reason = "no downlink command uses the top bit of dl_addr; the CHAN address is [6:0], the pass commands take [2:0] and YSMP [0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains by location"

# PORT BUDGETS
# The boundary budgets hold in both modes. The scan budget is 30% of the period of
# the mode, which is 3.0 ns in shift.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "dl_*"
modes = ["func", "shift"]
input_ns = [0.020, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.020, 0.400]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ul_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]
load_ff = 49

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.2127]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.020, 0.2127]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2127]
load_ff = 49

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.020, 3.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 49

# FROZEN LAYOUT
# The ECO starts from the routed slice. The new norm accumulator bits join the clock
# leaves of the bits below them, and the cones that the patch replaced were swept,
# with the hold and repair buffers on them. Every other start cell is where it was.
# The except list is written by eco/except_list.py from the cells that the ECO
# edit removed (build/eco/eco_removed.txt).
[frozen]
start = "$frozen/11_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "the norm accumulator grew from 24 to 26 bits with a saturating output: its 16 new flops are new clock sinks, and the old cones of the accumulators and of ul_data[191:0] were removed"
except = [
  "u_herm.u_norm_acc.acc*24*$_DFF_P_",
  "u_herm.u_norm_acc.acc*25*$_DFF_P_",
  "_064833_",
  "_064834_",
  "_064835_",
  "_064837_",
  "_064838_",
  "_064840_",
  "_064841_",
  "_065019_",
  "_065020_",
  "_065023_",
  "_065024_",
  "_065026_",
  "_065156_",
  "_065157_",
  "_065158_",
  "_065159_",
  "_065160_",
  "_065161_",
  "_065162_",
  "_065163_",
  "_065167_",
  "_065168_",
  "_065170_",
  "_065178_",
  "_065179_",
  "_065180_",
  "_065181_",
  "_065182_",
  "_065183_",
  "_065184_",
  "_065185_",
  "_065186_",
  "_065187_",
  "_065188_",
  "_065189_",
  "_065190_",
  "_065245_",
  "_065246_",
  "_065247_",
  "_065248_",
  "_065249_",
  "_065250_",
  "_065251_",
  "_065252_",
  "_065253_",
  "_065254_",
  "_065255_",
  "_065256_",
  "_065257_",
  "_065258_",
  "_065259_",
  "_065260_",
  "_065261_",
  "_065262_",
  "_065263_",
  "_065264_",
  "_065265_",
  "_065266_",
  "_065267_",
  "_065268_",
  "_065269_",
  "_065270_",
  "_065271_",
  "_065272_",
  "_065273_",
  "_065274_",
  "_065275_",
  "_065276_",
  "_065277_",
  "_065278_",
  "_065279_",
  "_065280_",
  "_065281_",
  "_065282_",
  "_065283_",
  "_065284_",
  "_065285_",
  "_065286_",
  "_065287_",
  "_065288_",
  "_065289_",
  "_065290_",
  "_065291_",
  "_065292_",
  "_065293_",
  "_065294_",
  "_065295_",
  "_065296_",
  "_065297_",
  "_065298_",
  "_065299_",
  "_065300_",
  "_065301_",
  "_065302_",
  "_065303_",
  "_065304_",
  "_065305_",
  "_065306_",
  "_065307_",
  "_065308_",
  "_065309_",
  "_065310_",
  "_065311_",
  "_065312_",
  "_065313_",
  "_065314_",
  "_065315_",
  "_065316_",
  "_065317_",
  "_065318_",
  "_065319_",
  "_065320_",
  "_065321_",
  "_065322_",
  "_065323_",
  "_065324_",
  "_065325_",
  "_065326_",
  "_065327_",
  "_065328_",
  "_065329_",
  "_065330_",
  "_065331_",
  "_065332_",
  "_065333_",
  "_065334_",
  "_065335_",
  "_065336_",
  "_065337_",
  "_065338_",
  "_065339_",
  "_065340_",
  "_065341_",
  "_065342_",
  "_065343_",
  "_065344_",
  "_065345_",
  "_065346_",
  "_065347_",
  "_065348_",
  "_065349_",
  "_065350_",
  "_065351_",
  "_065352_",
  "_065353_",
  "_065354_",
  "_065355_",
  "_065356_",
  "_065357_",
  "_065358_",
  "_065359_",
  "_065360_",
  "_065361_",
  "_065362_",
  "_065363_",
  "_065364_",
  "_065365_",
  "_065366_",
  "_065367_",
  "_065368_",
  "_065369_",
  "_065370_",
  "_065371_",
  "_065372_",
  "_065373_",
  "_065374_",
  "_065375_",
  "_065376_",
  "_065377_",
  "_065378_",
  "_065379_",
  "_065380_",
  "_065381_",
  "_065382_",
  "_065383_",
  "_065384_",
  "_065385_",
  "_065386_",
  "_065387_",
  "_065388_",
  "_065389_",
  "_065390_",
  "_065391_",
  "_065392_",
  "_065393_",
  "_065394_",
  "_065395_",
  "_065396_",
  "_065397_",
  "_065398_",
  "_065399_",
  "_065400_",
  "_065401_",
  "_065402_",
  "_065403_",
  "_065404_",
  "_065405_",
  "_065406_",
  "_065407_",
  "_065408_",
  "_065409_",
  "_065410_",
  "_065411_",
  "_065412_",
  "_065413_",
  "_065414_",
  "_065415_",
  "_065416_",
  "_065417_",
  "_065418_",
  "_065419_",
  "_065420_",
  "_065421_",
  "_065422_",
  "_065423_",
  "_065424_",
  "_065425_",
  "_065426_",
  "_065427_",
  "_065428_",
  "_065429_",
  "_065430_",
  "_065431_",
  "_065432_",
  "_065433_",
  "_065434_",
  "_065435_",
  "_065436_",
  "_065437_",
  "_065438_",
  "_065439_",
  "_065440_",
  "_065441_",
  "_065442_",
  "_065443_",
  "_065444_",
  "_065445_",
  "_065446_",
  "_065447_",
  "_065448_",
  "_065449_",
  "_065450_",
  "_065451_",
  "_065452_",
  "_065453_",
  "_065454_",
  "_065455_",
  "_065456_",
  "_065457_",
  "_065458_",
  "_065459_",
  "_065460_",
  "_065461_",
  "_065462_",
  "_065463_",
  "_065464_",
  "_065465_",
  "_065466_",
  "_065467_",
  "_065468_",
  "_065469_",
  "_065470_",
  "_065471_",
  "_065472_",
  "_065473_",
  "_065474_",
  "_065475_",
  "_065476_",
  "_065477_",
  "_065478_",
  "_065479_",
  "_065480_",
  "_065481_",
  "_065482_",
  "_065483_",
  "_065484_",
  "_065485_",
  "_065486_",
  "_065487_",
  "_065488_",
  "_065489_",
  "_065490_",
  "_065491_",
  "_065492_",
  "_065493_",
  "_065494_",
  "_065495_",
  "_065496_",
  "_065497_",
  "_065498_",
  "_065499_",
  "_065500_",
  "_065501_",
  "_065502_",
  "_065503_",
  "_065504_",
  "_065505_",
  "_065506_",
  "_065507_",
  "_065508_",
  "_065509_",
  "_065510_",
  "_065511_",
  "_065512_",
  "_065513_",
  "_065514_",
  "_065515_",
  "_065516_",
  "_065517_",
  "_065518_",
  "_065519_",
  "_065520_",
  "_065521_",
  "_065522_",
  "_065523_",
  "_065524_",
  "_065525_",
  "_065526_",
  "_065527_",
  "_065528_",
  "_065529_",
  "_065530_",
  "_065531_",
  "_065532_",
  "_065533_",
  "_065534_",
  "_065535_",
  "_065536_",
  "_065537_",
  "_065538_",
  "_065539_",
  "_065540_",
  "_065541_",
  "_065542_",
  "_065543_",
  "_065544_",
  "_065545_",
  "_065546_",
  "_065547_",
  "_065548_",
  "_065549_",
  "_065550_",
  "_065551_",
  "_065552_",
  "_065553_",
  "_065554_",
  "_065555_",
  "_065556_",
  "_065557_",
  "_065558_",
  "_065559_",
  "_065560_",
  "_065561_",
  "_065562_",
  "_065563_",
  "_065564_",
  "_065565_",
  "_065566_",
  "_065567_",
  "_065568_",
  "_065569_",
  "_065570_",
  "_065571_",
  "_065572_",
  "_065573_",
  "_065574_",
  "_065575_",
  "_065576_",
  "_065577_",
  "_065578_",
  "_065579_",
  "_065580_",
  "_065581_",
  "_065582_",
  "_065583_",
  "_065584_",
  "_065585_",
  "_065586_",
  "_065587_",
  "_065588_",
  "_065589_",
  "_065590_",
  "_065591_",
  "_065592_",
  "_065593_",
  "_065594_",
  "_065595_",
  "_065596_",
  "_065597_",
  "_065598_",
  "_065599_",
  "_065600_",
  "_065785_",
  "_065786_",
  "_065787_",
  "_065788_",
  "_065789_",
  "_065790_",
  "_065791_",
  "_065792_",
  "_065793_",
  "_065794_",
  "_065795_",
  "_065796_",
  "_065797_",
  "_065798_",
  "_065799_",
  "_065800_",
  "_065801_",
  "_065802_",
  "_065803_",
  "_065804_",
  "_065805_",
  "_065806_",
  "_065807_",
  "_065808_",
  "_065809_",
  "_065810_",
  "_065811_",
  "_065812_",
  "_065813_",
  "_065814_",
  "_065815_",
  "_065816_",
  "_065817_",
  "_065818_",
  "_065819_",
  "_065820_",
  "_065821_",
  "_065822_",
  "_065823_",
  "_065824_",
  "_065825_",
  "_065826_",
  "_065827_",
  "_065828_",
  "_065829_",
  "_065830_",
  "_065831_",
  "_065832_",
  "_065833_",
  "_065834_",
  "_065835_",
  "_065836_",
  "_065837_",
  "_065838_",
  "_065839_",
  "_065840_",
  "_065841_",
  "_065842_",
  "_065843_",
  "_065844_",
  "_065845_",
  "_065846_",
  "_065847_",
  "_065848_",
  "_065849_",
  "_065850_",
  "_065851_",
  "_065852_",
  "_065853_",
  "_065854_",
  "_065855_",
  "_065856_",
  "_065857_",
  "_065858_",
  "_065859_",
  "_065860_",
  "_065861_",
  "_065862_",
  "_065863_",
  "_065864_",
  "_065865_",
  "_065866_",
  "_065867_",
  "_065868_",
  "_065869_",
  "_065870_",
  "_065871_",
  "_065872_",
  "_065873_",
  "_065874_",
  "_065875_",
  "_065876_",
  "_065877_",
  "_065878_",
  "_065879_",
  "_065880_",
  "_065881_",
  "_065882_",
  "_065883_",
  "_065884_",
  "_065885_",
  "_065886_",
  "_065887_",
  "_065888_",
  "_065889_",
  "_065890_",
  "_065891_",
  "_065892_",
  "_065893_",
  "_065894_",
  "_065895_",
  "_065896_",
  "_065897_",
  "_065898_",
  "_065899_",
  "_065900_",
  "_065901_",
  "_065902_",
  "_065903_",
  "_065904_",
  "_065905_",
  "_065906_",
  "_065907_",
  "_065908_",
  "_065909_",
  "_065910_",
  "_065911_",
  "_065912_",
  "_065913_",
  "_065914_",
  "_065915_",
  "_065916_",
  "_065917_",
  "_065918_",
  "_065919_",
  "_065920_",
  "_065921_",
  "_065922_",
  "_065923_",
  "_065924_",
  "_065925_",
  "_065926_",
  "_065927_",
  "_065928_",
  "_065929_",
  "_065930_",
  "_065931_",
  "_065932_",
  "_065933_",
  "_065934_",
  "_065935_",
  "_065936_",
  "_065937_",
  "_065938_",
  "_065939_",
  "_065940_",
  "_065941_",
  "_065942_",
  "_065943_",
  "_065944_",
  "_065945_",
  "_065946_",
  "_065947_",
  "_065948_",
  "_065949_",
  "_065950_",
  "_065951_",
  "_065952_",
  "_065953_",
  "_065954_",
  "_065955_",
  "_065956_",
  "_066069_",
  "_066122_",
  "_066123_",
  "_066124_",
  "_066290_",
  "_066291_",
  "_066292_",
  "_066293_",
  "_066294_",
  "_066295_",
  "_066296_",
  "_066297_",
  "_066298_",
  "_066299_",
  "_066300_",
  "_066302_",
  "_066303_",
  "_066304_",
  "_066305_",
  "_066306_",
  "_066307_",
  "_066308_",
  "_066309_",
  "_066310_",
  "_066311_",
  "_066312_",
  "_066313_",
  "_066314_",
  "_066315_",
  "_066316_",
  "_066317_",
  "_066318_",
  "_066319_",
  "_066320_",
  "_066321_",
  "_066322_",
  "_066323_",
  "_066324_",
  "_066325_",
  "_066326_",
  "_066327_",
  "_066328_",
  "_066329_",
  "_066330_",
  "_066331_",
  "_066332_",
  "_066333_",
  "_066334_",
  "_066335_",
  "_066336_",
  "_066337_",
  "_066338_",
  "_066339_",
  "_066340_",
  "_066341_",
  "_066342_",
  "_075947_",
  "_075950_",
  "_075952_",
  "_075953_",
  "_076500_",
  "_076522_",
  "_077013_",
  "_077014_",
  "_077015_",
  "_077280_",
  "_077527_",
  "_078110_",
  "_078111_",
  "_078114_",
  "_078115_",
  "_078116_",
  "_078117_",
  "_078118_",
  "_078119_",
  "_078120_",
  "_078121_",
  "_078122_",
  "_078123_",
  "_078124_",
  "_078125_",
  "_078126_",
  "_078127_",
  "_078128_",
  "_078129_",
  "_078130_",
  "_078131_",
  "_078132_",
  "_078133_",
  "_078134_",
  "_078135_",
  "_078136_",
  "_078137_",
  "_078138_",
  "_078139_",
  "_078140_",
  "_078141_",
  "_078142_",
  "_078143_",
  "_078144_",
  "_078145_",
  "_078146_",
  "_078147_",
  "_078148_",
  "_078149_",
  "_078150_",
  "_078151_",
  "_078152_",
  "_078153_",
  "_078154_",
  "_078155_",
  "_078156_",
  "_078157_",
  "_078158_",
  "_078159_",
  "_078160_",
  "_078161_",
  "_078162_",
  "_078163_",
  "_078164_",
  "_078165_",
  "_078166_",
  "_078167_",
  "_078168_",
  "_078169_",
  "_078170_",
  "_078171_",
  "_078172_",
  "_078173_",
  "_078174_",
  "_078175_",
  "_078176_",
  "_078177_",
  "_078178_",
  "_078179_",
  "_078180_",
  "_078181_",
  "_078182_",
  "_078183_",
  "_078184_",
  "_078185_",
  "_078186_",
  "_078187_",
  "_078188_",
  "_078189_",
  "_078190_",
  "_078191_",
  "_078192_",
  "_078193_",
  "_078194_",
  "_078195_",
  "_078196_",
  "_078197_",
  "_078198_",
  "_078199_",
  "_078200_",
  "_078201_",
  "_078202_",
  "_078203_",
  "_078204_",
  "_078205_",
  "_078206_",
  "_078207_",
  "_078208_",
  "_078209_",
  "_078210_",
  "_078211_",
  "_078212_",
  "_078213_",
  "_078214_",
  "_078215_",
  "_078216_",
  "_078217_",
  "_078218_",
  "_078219_",
  "_078220_",
  "_078221_",
  "_078222_",
  "_078223_",
  "_078224_",
  "_078225_",
  "_078226_",
  "_078227_",
  "_078228_",
  "_078229_",
  "_078230_",
  "_078231_",
  "_078232_",
  "_078233_",
  "_078234_",
  "_078235_",
  "_078236_",
  "_078237_",
  "_078238_",
  "_078239_",
  "_078240_",
  "_078241_",
  "_078242_",
  "_078243_",
  "_078244_",
  "_078245_",
  "_078246_",
  "_078247_",
  "_078248_",
  "_078249_",
  "_078250_",
  "_078251_",
  "_078252_",
  "_078253_",
  "_078254_",
  "_078255_",
  "_078256_",
  "_078257_",
  "_078258_",
  "_078259_",
  "_078260_",
  "_078261_",
  "_078262_",
  "_078263_",
  "_078264_",
  "_078265_",
  "_078266_",
  "_078267_",
  "_078268_",
  "_078269_",
  "_078270_",
  "_078271_",
  "_078272_",
  "_078273_",
  "_078274_",
  "_078275_",
  "_078276_",
  "_078277_",
  "_078278_",
  "_078279_",
  "_078280_",
  "_078281_",
  "_078282_",
  "_078283_",
  "_078284_",
  "_078285_",
  "_078286_",
  "_078287_",
  "_078288_",
  "_078289_",
  "_078290_",
  "_078291_",
  "_078292_",
  "_078293_",
  "_078294_",
  "_078295_",
  "_078296_",
  "_078297_",
  "_078298_",
  "_078299_",
  "_078300_",
  "_078301_",
  "_078302_",
  "_078303_",
  "_078304_",
  "_078305_",
  "_078306_",
  "_078307_",
  "_078308_",
  "_078309_",
  "_078310_",
  "_078311_",
  "_078312_",
  "_078313_",
  "_078314_",
  "_078315_",
  "_078316_",
  "_078317_",
  "_078318_",
  "_078319_",
  "_078320_",
  "_078321_",
  "_078322_",
  "_078323_",
  "_078324_",
  "_078325_",
  "_078326_",
  "_078327_",
  "_078328_",
  "_078329_",
  "_078330_",
  "_078331_",
  "_078332_",
  "_078333_",
  "_078334_",
  "_078335_",
  "_078336_",
  "_078337_",
  "_078338_",
  "_078339_",
  "_078340_",
  "_078341_",
  "_078342_",
  "_078343_",
  "_078344_",
  "_078345_",
  "_078346_",
  "_078347_",
  "_078348_",
  "_078393_",
  "_078560_",
  "_079029_",
  "_079402_",
  "_079480_",
  "_079534_",
  "_079617_",
  "_079618_",
  "_079634_",
  "_079668_",
  "_079682_",
  "_079688_",
  "_079689_",
  "_079870_",
  "_090283_",
  "_090284_",
  "_090285_",
  "_090286_",
  "_090287_",
  "_090288_",
  "_090289_",
  "_090290_",
  "_090291_",
  "_090505_",
  "_090506_",
  "_090507_",
  "_090508_",
  "_090633_",
  "_090634_",
  "_090635_",
  "_090645_",
  "_090646_",
  "_090777_",
  "_090778_",
  "_090780_",
  "_090781_",
  "_090782_",
  "_090783_",
  "_090784_",
  "_090785_",
  "_090786_",
  "_090787_",
  "_090790_",
  "_090791_",
  "_090793_",
  "_090794_",
  "_090795_",
  "_090796_",
  "_090797_",
  "_090798_",
  "_091318_",
  "_091320_",
  "_091321_",
  "_091322_",
  "_091323_",
  "_091324_",
  "_091325_",
  "_091326_",
  "_091341_",
  "_091350_",
  "_091394_",
  "_091413_",
  "_091414_",
  "_091415_",
  "_091416_",
  "_091417_",
  "_091418_",
  "_091419_",
  "_091420_",
  "_091421_",
  "_091422_",
  "_091423_",
  "_091424_",
  "_091425_",
  "_091557_",
  "_091609_",
  "_094104_",
  "_097298_",
  "_097299_",
  "_097300_",
  "_097301_",
  "_097302_",
  "_097303_",
  "_097609_",
  "_097610_",
  "_097611_",
  "_097612_",
  "_097888_",
  "_097889_",
  "_097890_",
  "_097891_",
  "_097892_",
  "_097893_",
  "_097894_",
  "_097895_",
  "_097896_",
  "_097897_",
  "_097898_",
  "_097899_",
  "_097900_",
  "_097901_",
  "_097902_",
  "_097903_",
  "_097904_",
  "_097905_",
  "_097906_",
  "_097907_",
  "_097908_",
  "_097909_",
  "_097910_",
  "_097911_",
  "_097912_",
  "_097913_",
  "_097914_",
  "_097915_",
  "_097916_",
  "_098072_",
  "_098073_",
  "_098074_",
  "_098075_",
  "_098076_",
  "_098085_",
  "_098086_",
  "_098091_",
  "_098092_",
  "_098093_",
  "_098094_",
  "_098095_",
  "_098096_",
  "_098097_",
  "_098098_",
  "_098099_",
  "_098100_",
  "_098101_",
  "_098102_",
  "_098103_",
  "_098104_",
  "_098109_",
  "_098326_",
  "_098341_",
  "_098342_",
  "_098343_",
  "_098344_",
  "_098345_",
  "_098346_",
  "_098347_",
  "_098348_",
  "_098349_",
  "_098350_",
  "_098351_",
  "_098352_",
  "_098353_",
  "_098354_",
  "_098355_",
  "_098356_",
  "_098357_",
  "_098359_",
  "_098360_",
  "_098361_",
  "_098362_",
  "_098363_",
  "_098364_",
  "_098365_",
  "_098366_",
  "_098367_",
  "_098368_",
  "_098369_",
  "_098370_",
  "_098371_",
  "_098372_",
  "_098373_",
  "_098374_",
  "_098375_",
  "_098376_",
  "_098377_",
  "_098378_",
  "_098379_",
  "_098380_",
  "_098381_",
  "_098382_",
  "_098383_",
  "_098384_",
  "_102274_",
  "_102958_",
  "_102959_",
  "_102960_",
  "_102961_",
  "_102962_",
  "_103156_",
  "_103157_",
  "_103172_",
  "_103173_",
  "_103180_",
  "_103504_",
  "_103505_",
  "_103506_",
  "_103507_",
  "_103527_",
  "_103536_",
  "_103537_",
  "_103556_",
  "_103557_",
  "_103559_",
  "_103560_",
  "_103561_",
  "_103562_",
  "_103563_",
  "_103564_",
  "_103565_",
  "_103566_",
  "_103567_",
  "_103701_",
  "_105562_",
  "_105563_",
  "_105877_",
  "_105878_",
  "_105879_",
  "_105880_",
  "_105881_",
  "_106135_",
  "_106136_",
  "_106291_",
  "_106295_",
  "_106296_",
  "_106297_",
  "_106298_",
  "_106299_",
  "_106300_",
  "_106301_",
  "_106303_",
  "_106304_",
  "_106305_",
  "_106306_",
  "_106307_",
  "_106308_",
  "_106309_",
  "_106310_",
  "_106311_",
  "_106905_",
  "_106907_",
  "_106927_",
  "_106928_",
  "_106929_",
  "_106930_",
  "_106931_",
  "_106932_",
  "_106933_",
  "_106972_",
  "_106973_",
  "_106974_",
  "_106975_",
  "_106976_",
  "_106977_",
  "_107061_",
  "_108728_",
  "_108729_",
  "_108888_",
  "_108889_",
  "_109038_",
  "_109039_",
  "_109042_",
  "_109043_",
  "_109586_",
  "_109587_",
  "_109588_",
  "_109589_",
  "_109597_",
  "_109598_",
  "_109599_",
  "_109600_",
  "_109601_",
  "_109602_",
  "_109603_",
  "_109604_",
  "_109605_",
  "_109606_",
  "_109607_",
  "_109608_",
  "_109616_",
  "_109617_",
  "_109619_",
  "_109621_",
  "_109623_",
  "_109624_",
  "hold15395",
  "hold15398",
  "load_slew13282",
  "load_slew13285",
  "load_slew13286",
  "load_slew13288",
  "load_slew13289",
  "load_slew13296",
  "rebuffer14251",
  "rebuffer14252",
  "rebuffer14286",
  "rebuffer14287",
  "rebuffer14343",
  "rebuffer14344",
  "rebuffer14345",
  "rebuffer14346",
  "rebuffer14347",
  "rebuffer14348",
  "rebuffer14349",
  "rebuffer14350",
  "rebuffer14351",
  "rebuffer14352",
  "rebuffer14353",
  "rebuffer14354",
  "rebuffer14357",
  "rebuffer14358",
  "rebuffer14359",
  "rebuffer14363",
  "rebuffer14442",
  "rebuffer14443",
  "rebuffer14444",
  "rebuffer14446",
  "rebuffer14448",
  "rebuffer14449",
  "rebuffer14450",
  "rebuffer14451",
  "remap14477",
  "remap14478",
  "remap14742",
]
