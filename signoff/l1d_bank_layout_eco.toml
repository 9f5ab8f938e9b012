# Bank partition sign-off of the layout ECO of E1 on release 1.2's routed partition (make eco-bank
# and make eco-bank-final; specification, section Engineering changes)
include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank_eco.json"

[vars]
release = "build/l1d_bank/results/asap7/l1d_bank/base"
results = "build/l1d_bank/results/asap7/l1d_bank/eco"

[files]
synth = "build/eco/l1d_bank/synth/l1d_bank.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The ECO starts from release 1.2's routed partition as make rebuilds it, and keeps its ports,
# pins, pin order, outline, every start cell's place and the clock tree. The cells that the
# patch leaves without loads are removed, and only they are excepted.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "E1 is an all-layer ECO on release 1.2's routed partition: the patch's cells go into free sites and no start cell moves; the excepted cells are those that the patch leaves without loads, which the ECO removes (specification, section Engineering changes)."
# BEGIN except, written by scripts/eco_frozen_except.py from the patch's report; do not edit
except = [
    "_16099_",
    "_16106_",
    "_16111_",
    "_16116_",
    "_16120_",
    "_16127_",
    "_16128_",
    "_16136_",
    "_16141_",
    "_16145_",
    "_16151_",
    "_16152_",
    "_16172_",
    "_16173_",
    "_16174_",
    "_16335_",
    "_16336_",
    "_16337_",
    "_16339_",
    "_18065_",
    "_18066_",
    "_18067_",
    "_18068_",
    "_18069_",
    "_18070_",
    "_18071_",
    "_18072_",
    "_18073_",
    "_18074_",
    "_18075_",
    "_18076_",
    "_18078_",
    "_18079_",
    "_18080_",
    "_18083_",
    "_18084_",
    "_18085_",
    "_18086_",
    "_18087_",
    "_18088_",
    "_18089_",
    "_18090_",
    "_18091_",
    "_18092_",
    "_18093_",
    "_18096_",
    "_18097_",
    "_18098_",
    "_18099_",
    "_18100_",
    "_18101_",
    "_18105_",
    "_18106_",
    "_18112_",
    "_18113_",
    "_18159_",
    "_18160_",
    "_19540_",
    "_19579_",
    "_19616_",
    "_19690_",
    "_19691_",
    "_19692_",
    "_19703_",
    "_19704_",
    "_19705_",
    "_19706_",
    "_19708_",
    "_19709_",
    "_19710_",
    "_19723_",
    "_19754_",
    "_19756_",
    "_19759_",
    "_19760_",
    "_19761_",
    "_19762_",
    "_19763_",
    "_19764_",
    "_19783_",
    "_19785_",
    "_19786_",
    "_19787_",
    "_19788_",
    "_19789_",
    "_19790_",
    "_19791_",
    "_19792_",
    "_19793_",
    "_19794_",
    "_19795_",
    "_19796_",
    "_19797_",
    "_19798_",
    "_19799_",
    "_19800_",
    "_19801_",
    "_19802_",
    "_19803_",
    "_19804_",
    "_19805_",
    "_19806_",
    "_19807_",
    "_19808_",
    "_19809_",
    "_19810_",
    "_19811_",
    "_19812_",
    "_19813_",
    "_19814_",
    "_19815_",
    "_19816_",
    "_19817_",
    "_19818_",
    "_19819_",
    "_19821_",
    "_19822_",
    "_19823_",
    "_19824_",
    "_19825_",
    "_19826_",
    "_19829_",
    "_19853_",
    "_19854_",
    "_19855_",
    "_19856_",
    "_19857_",
    "_19862_",
    "_19863_",
    "_19864_",
    "_19865_",
    "_19866_",
    "_19867_",
    "_19882_",
    "_19883_",
    "_19884_",
    "_19885_",
    "_19886_",
    "_19887_",
    "_19888_",
    "_19889_",
    "_19890_",
    "_19891_",
    "_19892_",
    "_19893_",
    "_19894_",
    "_19895_",
    "_19896_",
    "_19897_",
    "_19898_",
    "_19899_",
    "_19900_",
    "_19901_",
    "_19902_",
    "_19903_",
    "_19904_",
    "_19905_",
    "_19906_",
    "_19912_",
    "_19913_",
    "_19914_",
    "_19919_",
    "_19920_",
    "_19922_",
    "_19961_",
    "_19963_",
    "_19964_",
    "_19965_",
    "_19967_",
    "_19968_",
    "_19969_",
    "_19970_",
    "_19971_",
    "_19972_",
    "_19973_",
    "_19974_",
    "_19975_",
    "_19976_",
    "_19977_",
    "_19978_",
    "_19979_",
    "_19980_",
    "_19981_",
    "_19982_",
    "_19983_",
    "_19984_",
    "_19985_",
    "_19986_",
    "_20003_",
    "_20007_",
    "_20008_",
    "_20010_",
    "_20011_",
    "_20013_",
    "_20014_",
    "_20023_",
    "_20024_",
    "_20025_",
    "_20059_",
    "_20060_",
    "_20061_",
    "_20064_",
    "_20065_",
    "_20066_",
    "_20067_",
    "_20068_",
    "_20070_",
    "_20071_",
    "_20074_",
    "_20075_",
    "_20082_",
    "_20083_",
    "_20084_",
    "_20085_",
    "_20086_",
    "_20087_",
    "_20088_",
    "_20089_",
    "_20090_",
    "_20091_",
    "_20092_",
    "_20093_",
    "_20094_",
    "_20095_",
    "_20096_",
    "_20097_",
    "_20098_",
    "_20117_",
    "_20118_",
    "_20119_",
    "_20121_",
    "_20123_",
    "_20124_",
    "_20125_",
    "_20126_",
    "_20127_",
    "_20128_",
    "_20159_",
    "_20162_",
    "_20163_",
    "_20164_",
    "_20165_",
    "_20166_",
    "_20167_",
    "_20201_",
    "_20202_",
    "_20203_",
    "_20204_",
    "_20205_",
    "_20208_",
    "_20209_",
    "_20229_",
    "_20230_",
    "_20231_",
    "_20232_",
    "_20233_",
    "_20234_",
    "_20235_",
    "_20236_",
    "_20238_",
    "_20239_",
    "_20240_",
    "_20241_",
    "_20242_",
    "_20243_",
    "_20244_",
    "_20245_",
    "_20246_",
    "_20248_",
    "_20249_",
    "_20250_",
    "_20252_",
    "_20253_",
    "_20254_",
    "_20262_",
    "_20263_",
    "_20264_",
    "_20265_",
    "_20279_",
    "_20297_",
    "_20298_",
    "_20299_",
    "_20302_",
    "_20303_",
    "_20304_",
    "_20305_",
    "_20306_",
    "_20322_",
    "_20323_",
    "_20324_",
    "_20325_",
    "_20326_",
    "_20327_",
    "_20328_",
    "_20329_",
    "_20330_",
    "_20331_",
    "_20332_",
    "_20333_",
    "_20334_",
    "_20335_",
    "_20336_",
    "_20337_",
    "_20338_",
    "_20339_",
    "_20340_",
    "_20341_",
    "_20343_",
    "_20346_",
    "_20347_",
    "_20348_",
    "_20349_",
    "_20350_",
    "_20387_",
    "_20388_",
    "_20389_",
    "_20390_",
    "_20391_",
    "_20392_",
    "_20410_",
    "_20411_",
    "_20412_",
    "_20413_",
    "_20414_",
    "_20415_",
    "_20416_",
    "_20417_",
    "_20418_",
    "_20419_",
    "_20420_",
    "_20421_",
    "_20422_",
    "_20423_",
    "_20424_",
    "_20425_",
    "_20426_",
    "_20428_",
    "_20430_",
    "_20431_",
    "_20433_",
    "_20434_",
    "_20436_",
    "_20437_",
    "_20438_",
    "_20439_",
    "_20442_",
    "_20443_",
    "_20445_",
    "_20446_",
    "_20449_",
    "_20450_",
    "_20451_",
    "_20452_",
    "_20453_",
    "_20455_",
    "_20456_",
    "_20459_",
    "_20461_",
    "_20462_",
    "_20463_",
    "_20464_",
    "_20465_",
    "_20468_",
    "_20469_",
    "_20471_",
    "_20472_",
    "_20473_",
    "_20475_",
    "_20477_",
    "_20480_",
    "_20481_",
    "_20484_",
    "_20485_",
    "_20488_",
    "_20489_",
    "_20490_",
    "_20501_",
    "_20502_",
    "_20503_",
    "_20505_",
    "_20506_",
    "_20507_",
    "_20508_",
    "_20510_",
    "_20511_",
    "_20514_",
    "_20515_",
    "_20516_",
    "_20517_",
    "_20519_",
    "_20520_",
    "_20522_",
    "_20523_",
    "_20525_",
    "_20526_",
    "_20528_",
    "_20532_",
    "_20533_",
    "_20536_",
    "_20537_",
    "_20538_",
    "_20539_",
    "_20541_",
    "_20542_",
    "_20545_",
    "_20546_",
    "_20547_",
    "_20550_",
    "_20551_",
    "_20553_",
    "_20555_",
    "_20556_",
    "_20557_",
    "_20558_",
    "_20559_",
    "_20560_",
    "_20569_",
    "_20570_",
    "_20572_",
    "_20573_",
    "_20574_",
    "_20576_",
    "_20579_",
    "_20580_",
    "_20581_",
    "_20583_",
    "_20584_",
    "_20586_",
    "_20587_",
    "_20589_",
    "_20590_",
    "_20592_",
    "_20593_",
    "_20594_",
    "_20596_",
    "_20599_",
    "_20602_",
    "_20605_",
    "_20608_",
    "_20609_",
    "_20611_",
    "_20612_",
    "_20614_",
    "_20615_",
    "_20617_",
    "_20625_",
    "_20626_",
    "_20628_",
    "_20629_",
    "_20630_",
    "_20631_",
    "_20633_",
    "_20636_",
    "_20637_",
    "_20638_",
    "_20640_",
    "_20642_",
    "_20644_",
    "_20645_",
    "_20646_",
    "_20648_",
    "_20649_",
    "_20651_",
    "_20652_",
    "_20656_",
    "_20659_",
    "_20660_",
    "_20661_",
    "_20664_",
    "_20665_",
    "_20667_",
    "_20669_",
    "_20670_",
    "_20671_",
    "_20678_",
    "_20680_",
    "_20682_",
    "_20683_",
    "_20684_",
    "_20685_",
    "_20686_",
    "_20688_",
    "_20691_",
    "_20692_",
    "_20694_",
    "_20696_",
    "_20698_",
    "_20699_",
    "_20701_",
    "_20702_",
    "_20706_",
    "_20707_",
    "_20708_",
    "_20709_",
    "_20712_",
    "_20713_",
    "_20714_",
    "_20717_",
    "_20718_",
    "_20720_",
    "_20721_",
    "_20723_",
    "_20724_",
    "_20732_",
    "_20734_",
    "_20735_",
    "_20736_",
    "_20737_",
    "_20739_",
    "_20742_",
    "_20743_",
    "_20745_",
    "_20747_",
    "_20749_",
    "_20750_",
    "_20752_",
    "_20753_",
    "_20757_",
    "_20758_",
    "_20759_",
    "_20762_",
    "_20763_",
    "_20764_",
    "_20767_",
    "_20768_",
    "_20770_",
    "_20771_",
    "_20773_",
    "_20774_",
    "_20782_",
    "_20784_",
    "_20785_",
    "_20786_",
    "_20787_",
    "_20788_",
    "_20790_",
    "_20793_",
    "_20794_",
    "_20796_",
    "_20798_",
    "_20800_",
    "_20801_",
    "_20803_",
    "_20804_",
    "_20808_",
    "_20811_",
    "_20814_",
    "_20815_",
    "_20816_",
    "_20819_",
    "_20820_",
    "_20822_",
    "_20823_",
    "_20825_",
    "_20826_",
    "_20834_",
    "_20836_",
    "_20837_",
    "_20838_",
    "_20839_",
    "_20840_",
    "_20842_",
    "_20845_",
    "_20846_",
    "_20848_",
    "_20850_",
    "_20851_",
    "_20852_",
    "_20854_",
    "_20855_",
    "_20859_",
    "_20862_",
    "_20865_",
    "_20866_",
    "_20867_",
    "_20870_",
    "_20871_",
    "_20873_",
    "_20874_",
    "_20876_",
    "_20877_",
    "_20885_",
    "_20887_",
    "_20888_",
    "_20889_",
    "_20890_",
    "_20892_",
    "_20895_",
    "_20896_",
    "_20898_",
    "_20899_",
    "_20900_",
    "_20901_",
    "_20902_",
    "_20903_",
    "_20905_",
    "_20906_",
    "_20908_",
    "_20910_",
    "_20913_",
    "_20916_",
    "_20917_",
    "_20921_",
    "_20922_",
    "_20924_",
    "_20925_",
    "_20927_",
    "_20928_",
    "_20930_",
    "_20937_",
    "_20939_",
    "_20940_",
    "_20941_",
    "_20942_",
    "_20944_",
    "_20947_",
    "_20948_",
    "_20950_",
    "_20952_",
    "_20953_",
    "_20954_",
    "_20955_",
    "_20957_",
    "_20958_",
    "_20962_",
    "_20963_",
    "_20964_",
    "_20967_",
    "_20968_",
    "_20969_",
    "_20972_",
    "_20973_",
    "_20975_",
    "_20976_",
    "_20978_",
    "_20979_",
    "_20987_",
    "_20988_",
    "_20990_",
    "_20991_",
    "_20992_",
    "_20994_",
    "_20997_",
    "_20998_",
    "_20999_",
    "_21001_",
    "_21002_",
    "_21004_",
    "_21005_",
    "_21007_",
    "_21009_",
    "_21013_",
    "_21016_",
    "_21019_",
    "_21020_",
    "_21024_",
    "_21025_",
    "_21027_",
    "_21028_",
    "_21030_",
    "_21031_",
    "_21033_",
    "_21040_",
    "_21041_",
    "_21043_",
    "_21044_",
    "_21045_",
    "_21047_",
    "_21050_",
    "_21051_",
    "_21052_",
    "_21054_",
    "_21055_",
    "_21057_",
    "_21058_",
    "_21060_",
    "_21062_",
    "_21066_",
    "_21069_",
    "_21072_",
    "_21073_",
    "_21074_",
    "_21077_",
    "_21078_",
    "_21080_",
    "_21081_",
    "_21083_",
    "_21084_",
    "_21086_",
    "_21093_",
    "_21095_",
    "_21096_",
    "_21097_",
    "_21098_",
    "_21100_",
    "_21102_",
    "_21103_",
    "_21105_",
    "_21106_",
    "_21107_",
    "_21108_",
    "_21109_",
    "_21111_",
    "_21112_",
    "_21113_",
    "_21115_",
    "_21118_",
    "_21121_",
    "_21124_",
    "_21125_",
    "_21126_",
    "_21129_",
    "_21130_",
    "_21132_",
    "_21133_",
    "_21134_",
    "_21135_",
    "_21143_",
    "_21144_",
    "_21146_",
    "_21147_",
    "_21148_",
    "_21150_",
    "_21153_",
    "_21154_",
    "_21156_",
    "_21157_",
    "_21158_",
    "_21159_",
    "_21161_",
    "_21162_",
    "_21164_",
    "_21165_",
    "_21166_",
    "_21169_",
    "_21172_",
    "_21175_",
    "_21177_",
    "_21178_",
    "_21179_",
    "_21180_",
    "_21181_",
    "_21182_",
    "_21184_",
    "_21185_",
    "_21192_",
    "_21193_",
    "_21195_",
    "_21196_",
    "_21197_",
    "_21199_",
    "_21202_",
    "_21203_",
    "_21205_",
    "_21206_",
    "_21208_",
    "_21210_",
    "_21211_",
    "_21213_",
    "_21214_",
    "_21215_",
    "_21218_",
    "_21221_",
    "_21224_",
    "_21226_",
    "_21227_",
    "_21228_",
    "_21229_",
    "_21230_",
    "_21231_",
    "_21233_",
    "_21234_",
    "_21236_",
    "_21242_",
    "_21243_",
    "_21245_",
    "_21246_",
    "_21247_",
    "_21249_",
    "_21250_",
    "_21251_",
    "_21254_",
    "_21255_",
    "_21257_",
    "_21259_",
    "_21260_",
    "_21262_",
    "_21263_",
    "_21264_",
    "_21265_",
    "_21267_",
    "_21270_",
    "_21273_",
    "_21275_",
    "_21276_",
    "_21277_",
    "_21278_",
    "_21279_",
    "_21280_",
    "_21282_",
    "_21283_",
    "_21290_",
    "_21291_",
    "_21293_",
    "_21294_",
    "_21296_",
    "_21297_",
    "_21300_",
    "_21303_",
    "_21304_",
    "_21305_",
    "_21306_",
    "_21308_",
    "_21309_",
    "_21310_",
    "_21312_",
    "_21314_",
    "_21315_",
    "_21318_",
    "_21321_",
    "_21323_",
    "_21324_",
    "_21326_",
    "_21327_",
    "_21328_",
    "_21329_",
    "_21330_",
    "_21331_",
    "_21333_",
    "_21335_",
    "_21343_",
    "_21344_",
    "_21346_",
    "_21347_",
    "_21348_",
    "_21349_",
    "_21352_",
    "_21355_",
    "_21356_",
    "_21357_",
    "_21358_",
    "_21359_",
    "_21361_",
    "_21362_",
    "_21364_",
    "_21365_",
    "_21366_",
    "_21369_",
    "_21372_",
    "_21375_",
    "_21377_",
    "_21378_",
    "_21379_",
    "_21380_",
    "_21381_",
    "_21382_",
    "_21384_",
    "_21385_",
    "_21387_",
    "_21392_",
    "_21393_",
    "_21395_",
    "_21396_",
    "_21397_",
    "_21398_",
    "_21399_",
    "_21400_",
    "_21401_",
    "_21404_",
    "_21405_",
    "_21406_",
    "_21407_",
    "_21408_",
    "_21410_",
    "_21411_",
    "_21413_",
    "_21414_",
    "_21415_",
    "_21418_",
    "_21421_",
    "_21422_",
    "_21423_",
    "_21425_",
    "_21426_",
    "_21427_",
    "_21428_",
    "_21429_",
    "_21430_",
    "_21432_",
    "_21433_",
    "_21435_",
    "_21439_",
    "_21440_",
    "_21441_",
    "_21442_",
    "_21443_",
    "_21444_",
    "_21445_",
    "_21447_",
    "_21450_",
    "_21451_",
    "_21452_",
    "_21453_",
    "_21454_",
    "_21456_",
    "_21457_",
    "_21459_",
    "_21460_",
    "_21461_",
    "_21464_",
    "_21467_",
    "_21470_",
    "_21473_",
    "_21474_",
    "_21475_",
    "_21476_",
    "_21477_",
    "_21479_",
    "_21480_",
    "_21482_",
    "_21485_",
    "_21486_",
    "_21487_",
    "_21488_",
    "_21489_",
    "_21490_",
    "_21491_",
    "_21492_",
    "_21493_",
    "_21495_",
    "_21498_",
    "_21499_",
    "_21500_",
    "_21501_",
    "_21502_",
    "_21504_",
    "_21505_",
    "_21507_",
    "_21508_",
    "_21511_",
    "_21512_",
    "_21514_",
    "_21515_",
    "_21517_",
    "_21519_",
    "_21520_",
    "_21521_",
    "_21522_",
    "_21523_",
    "_21524_",
    "_21526_",
    "_21527_",
    "_21529_",
    "_21532_",
    "_21534_",
    "_21535_",
    "_21536_",
    "_21537_",
    "_21538_",
    "_21539_",
    "_21540_",
    "_21541_",
    "_21542_",
    "_21545_",
    "_21546_",
    "_21547_",
    "_21548_",
    "_21549_",
    "_21551_",
    "_21552_",
    "_21554_",
    "_21556_",
    "_21557_",
    "_21560_",
    "_21563_",
    "_21566_",
    "_21568_",
    "_21569_",
    "_21570_",
    "_21571_",
    "_21572_",
    "_21573_",
    "_21574_",
    "_21575_",
    "_21576_",
    "_21577_",
    "_21579_",
    "_21584_",
    "_21585_",
    "_21586_",
    "_21588_",
    "_21589_",
    "_21590_",
    "_21592_",
    "_21593_",
    "_21595_",
    "_21598_",
    "_21599_",
    "_21600_",
    "_21601_",
    "_21602_",
    "_21604_",
    "_21605_",
    "_21607_",
    "_21608_",
    "_21610_",
    "_21613_",
    "_21616_",
    "_21618_",
    "_21621_",
    "_21622_",
    "_21623_",
    "_21624_",
    "_21625_",
    "_21627_",
    "_21628_",
    "_21630_",
    "_21636_",
    "_21637_",
    "_21639_",
    "_21640_",
    "_21641_",
    "_21642_",
    "_21643_",
    "_21644_",
    "_21646_",
    "_21647_",
    "_21649_",
    "_21650_",
    "_21651_",
    "_21652_",
    "_21653_",
    "_21655_",
    "_21656_",
    "_21658_",
    "_21659_",
    "_21663_",
    "_21666_",
    "_21668_",
    "_21670_",
    "_21671_",
    "_21672_",
    "_21673_",
    "_21674_",
    "_21675_",
    "_21676_",
    "_21677_",
    "_21678_",
    "_21679_",
    "_21684_",
    "_21686_",
    "_21687_",
    "_21689_",
    "_21690_",
    "_21692_",
    "_21693_",
    "_21694_",
    "_21695_",
    "_21696_",
    "_21699_",
    "_21700_",
    "_21701_",
    "_21702_",
    "_21704_",
    "_21705_",
    "_21706_",
    "_21708_",
    "_21710_",
    "_21711_",
    "_21714_",
    "_21717_",
    "_21719_",
    "_21721_",
    "_21722_",
    "_21723_",
    "_21724_",
    "_21725_",
    "_21726_",
    "_21728_",
    "_21729_",
    "_21731_",
    "_21737_",
    "_21738_",
    "_21740_",
    "_21741_",
    "_21742_",
    "_21744_",
    "_21745_",
    "_21747_",
    "_21750_",
    "_21751_",
    "_21752_",
    "_21753_",
    "_21755_",
    "_21756_",
    "_21757_",
    "_21759_",
    "_21761_",
    "_21762_",
    "_21765_",
    "_21768_",
    "_21771_",
    "_21773_",
    "_21774_",
    "_21775_",
    "_21776_",
    "_21777_",
    "_21778_",
    "_21780_",
    "_21781_",
    "_21783_",
    "_21787_",
    "_21790_",
    "_21791_",
    "_21793_",
    "_21794_",
    "_21795_",
    "_21796_",
    "_21798_",
    "_21799_",
    "_21803_",
    "_21805_",
    "_21807_",
    "_21809_",
    "_21810_",
    "_21812_",
    "_21813_",
    "_21815_",
    "_21818_",
    "_21821_",
    "_21824_",
    "_21826_",
    "_21827_",
    "_21828_",
    "_21829_",
    "_21830_",
    "_21831_",
    "_21833_",
    "_21834_",
    "_21837_",
    "_21842_",
    "_21845_",
    "_21846_",
    "_21848_",
    "_21849_",
    "_21851_",
    "_21852_",
    "_21856_",
    "_21857_",
    "_21859_",
    "_21861_",
    "_21862_",
    "_21864_",
    "_21865_",
    "_21866_",
    "_21867_",
    "_21868_",
    "_21871_",
    "_21874_",
    "_21876_",
    "_21877_",
    "_21878_",
    "_21879_",
    "_21880_",
    "_21881_",
    "_21883_",
    "_21885_",
    "_21890_",
    "_21892_",
    "_21893_",
    "_21895_",
    "_21896_",
    "_21897_",
    "_21899_",
    "_21900_",
    "_21902_",
    "_21905_",
    "_21906_",
    "_21907_",
    "_21908_",
    "_21909_",
    "_21911_",
    "_21912_",
    "_21914_",
    "_21917_",
    "_21918_",
    "_21921_",
    "_21922_",
    "_21924_",
    "_21927_",
    "_21929_",
    "_21930_",
    "_21931_",
    "_21932_",
    "_21933_",
    "_21934_",
    "_21936_",
    "_21937_",
    "_21942_",
    "_21944_",
    "_21945_",
    "_21947_",
    "_21948_",
    "_21949_",
    "_21951_",
    "_21952_",
    "_21954_",
    "_21957_",
    "_21958_",
    "_21959_",
    "_21960_",
    "_21961_",
    "_21962_",
    "_21963_",
    "_21965_",
    "_21968_",
    "_21971_",
    "_21972_",
    "_21974_",
    "_21977_",
    "_21979_",
    "_21980_",
    "_21981_",
    "_21982_",
    "_21983_",
    "_21984_",
    "_21986_",
    "_21987_",
    "_21992_",
    "_21994_",
    "_21995_",
    "_21997_",
    "_21998_",
    "_21999_",
    "_22001_",
    "_22002_",
    "_22003_",
    "_22004_",
    "_22007_",
    "_22008_",
    "_22009_",
    "_22010_",
    "_22011_",
    "_22012_",
    "_22013_",
    "_22015_",
    "_22018_",
    "_22021_",
    "_22024_",
    "_22027_",
    "_22029_",
    "_22030_",
    "_22031_",
    "_22032_",
    "_22033_",
    "_22034_",
    "_22035_",
    "_22036_",
    "_22037_",
    "_22038_",
    "_22040_",
    "_22043_",
    "_22046_",
    "_22047_",
    "_22049_",
    "_22050_",
    "_22052_",
    "_22055_",
    "_22057_",
    "_22058_",
    "_22059_",
    "_22060_",
    "_22061_",
    "_22062_",
    "_22063_",
    "_22065_",
    "_22066_",
    "_22067_",
    "_22070_",
    "_22072_",
    "_22075_",
    "_22076_",
    "_22077_",
    "_22079_",
    "_22081_",
    "_22082_",
    "_22084_",
    "_22087_",
    "_22090_",
    "_22091_",
    "_22093_",
    "_22095_",
    "_22096_",
    "_22098_",
    "_22099_",
    "_22101_",
    "_22102_",
    "_22104_",
    "_22105_",
    "_22106_",
    "_22108_",
    "_22110_",
    "_22113_",
    "_22115_",
    "_22118_",
    "_22119_",
    "_22120_",
    "_22121_",
    "_22122_",
    "_22124_",
    "_22125_",
    "_22127_",
    "_22128_",
    "_22130_",
    "_22132_",
    "_22135_",
    "_22137_",
    "_22139_",
    "_22141_",
    "_22144_",
    "_22147_",
    "_22149_",
    "_22151_",
    "_22153_",
    "_22156_",
    "_22242_",
    "_22379_",
    "_22382_",
    "_22383_",
    "_22385_",
    "_22386_",
    "_22390_",
    "_22391_",
    "_22397_",
    "_22401_",
    "_22403_",
    "_22404_",
    "_22408_",
    "_22409_",
    "_22418_",
    "_22420_",
    "_22421_",
    "_22425_",
    "_22426_",
    "_22427_",
    "_22434_",
    "_22437_",
    "_22438_",
    "_22440_",
    "_22443_",
    "_22444_",
    "_22445_",
    "_22453_",
    "_22461_",
    "_22462_",
    "_22468_",
    "_22470_",
    "_22479_",
    "_22480_",
    "_22483_",
    "_22488_",
    "_22497_",
    "_22505_",
    "_22512_",
    "_22514_",
    "_22515_",
    "_22521_",
    "_22523_",
    "_22530_",
    "_22531_",
    "_22532_",
    "_22534_",
    "_22539_",
    "_22547_",
    "_22552_",
    "_22555_",
    "_22563_",
    "_22564_",
    "_22565_",
    "_22571_",
    "_22573_",
    "_22574_",
    "_22580_",
    "_22581_",
    "_22589_",
    "_22590_",
    "_22596_",
    "_22597_",
    "_22604_",
    "_22614_",
    "_22615_",
    "_22623_",
    "_22630_",
    "_22635_",
    "_22636_",
    "_22644_",
    "_22651_",
    "_22652_",
    "_22661_",
    "_22662_",
    "_22666_",
    "_22668_",
    "_22669_",
    "_22676_",
    "_22678_",
    "_22679_",
    "_22685_",
    "_22686_",
    "_22687_",
    "_22694_",
    "_22695_",
    "_22697_",
    "_22701_",
    "_22713_",
    "_22719_",
    "_22720_",
    "_22723_",
    "_22724_",
    "_22725_",
    "_22726_",
    "_22727_",
    "_22728_",
    "_22732_",
    "_22733_",
    "_22734_",
    "_22735_",
    "_22736_",
    "_22737_",
    "_22739_",
    "_22740_",
    "_22741_",
    "_23024_",
    "_23027_",
    "_23035_",
    "_23036_",
    "_23037_",
    "_23041_",
    "_23047_",
    "_23054_",
    "_23055_",
    "_23056_",
    "_23057_",
    "_23061_",
    "_23062_",
    "_23063_",
    "_23069_",
    "_23070_",
    "_23071_",
    "_23081_",
    "_23083_",
    "_23084_",
    "_23089_",
    "_23090_",
    "_23094_",
    "_23095_",
    "_23099_",
    "_23100_",
    "_23101_",
    "_23104_",
    "_23105_",
    "_23106_",
    "_23107_",
    "_23108_",
    "_23109_",
    "_23110_",
    "_23113_",
    "_23114_",
    "_23115_",
    "_23116_",
    "_23117_",
    "_23118_",
    "_23121_",
    "_23123_",
    "_23124_",
    "_23125_",
    "_23126_",
    "_23127_",
    "_23130_",
    "_23131_",
    "_23132_",
    "_23133_",
    "_23134_",
    "_23135_",
    "_24199_",
    "_24256_",
    "_24278_",
    "_24279_",
    "_24303_",
    "_24329_",
    "_24330_",
    "_24331_",
    "_24332_",
    "_24333_",
    "_24358_",
    "_24381_",
    "_24382_",
    "_24383_",
    "_24384_",
    "_24405_",
    "_24406_",
    "_24407_",
    "_24408_",
    "_24409_",
    "_24414_",
    "_24416_",
    "_24436_",
    "_24437_",
    "_24438_",
    "_24440_",
    "_24464_",
    "_24489_",
    "_24491_",
    "_24492_",
    "_24514_",
    "_24515_",
    "_24516_",
    "_24517_",
    "_24518_",
    "_24540_",
    "_24541_",
    "_24542_",
    "_24543_",
    "_24544_",
    "_24567_",
    "_24568_",
    "_24591_",
    "_24592_",
    "_24593_",
    "_24594_",
    "_24595_",
    "_24596_",
    "_24616_",
    "_24617_",
    "_24620_",
    "_24622_",
    "_24632_",
    "_24633_",
    "_24634_",
    "_24635_",
    "_24636_",
    "_24637_",
    "_24639_",
    "hold4743",
    "hold4748",
    "rebuffer1747",
    "rebuffer1748",
    "rebuffer1750",
    "rebuffer1752",
    "rebuffer1756",
    "rebuffer1757",
    "rebuffer1758",
    "rebuffer1759",
    "rebuffer1761",
    "rebuffer1763",
    "rebuffer1764",
    "rebuffer1765",
    "rebuffer1766",
    "rebuffer1800",
    "rebuffer1807",
    "rebuffer1810",
    "rebuffer1812",
    "rebuffer1813",
    "rebuffer1815",
    "rebuffer1818",
    "rebuffer1819",
    "rebuffer1820",
    "rebuffer1831",
    "rebuffer1852",
    "rebuffer1862",
    "rebuffer1863",
    "rebuffer1873",
    "rebuffer1881",
    "rebuffer1882",
    "rebuffer1886",
    "rebuffer1889",
    "rebuffer1898",
    "rebuffer1899",
    "rebuffer1901",
    "rebuffer1902",
    "rebuffer1904",
    "rebuffer1905",
    "rebuffer1906",
    "rebuffer1909",
    "rebuffer1922",
    "rebuffer1923",
    "rebuffer1928",
    "rebuffer1929",
    "rebuffer1930",
    "rebuffer1932",
    "rebuffer1934",
    "rebuffer1936",
    "rebuffer1940",
    "rebuffer1942",
    "rebuffer1943",
    "rebuffer1944",
    "rebuffer1948",
    "rebuffer1950",
    "rebuffer1954",
    "rebuffer1955",
    "rebuffer1960",
    "rebuffer1964",
    "rebuffer1966",
    "rebuffer1973",
    "rebuffer1974",
    "rebuffer1975",
    "rebuffer1977",
    "rebuffer1978",
    "rebuffer1979",
    "rebuffer1980",
    "rebuffer1993",
    "rebuffer2438",
    "rebuffer2465",
    "rebuffer2477",
    "rebuffer2478",
    "rebuffer2539",
    "rebuffer2556",
    "rebuffer2557",
    "remap2610",
    "remap2625",
    "remap2637",
    "remap2638",
    "remap2640",
    "remap2641",
    "remap2642",
    "remap2643",
    "remap2644",
    "remap2647",
    "remap2648",
    "remap2649",
    "remap2650",
    "remap2651",
    "remap2652",
    "remap2653",
    "remap2654",
    "remap2656",
    "remap2657",
    "remap2658",
    "remap2659",
    "remap2660",
]
# END except

# The ECO's own targets (specification, section Engineering changes)
[[goal]]
figure = "setup_slack_ns"
min = 0.044

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cells_moved"
max = 0

# Taking E1 out of its patch must fail the bench
[[fault]]
patch = "tests/faults/e1_removed.patch"
build = "make eco-src"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/l1d_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank.shift.sdc"]

# Port budgets: the partition's own, derived from the spine transport in the func SDC
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Memory macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

# Scan chains are stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties scan_out low."

# Power of the top's workload run, seen at u_bank0; the macro powers come from the limits
[power]
workload = "test=workload"
