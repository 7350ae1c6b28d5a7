# Rev B against Rev A's final top: the clock tree, every placed cell and the
# outline. The ECO's output stage and input register add flops to the tree's
# leaves, and the cells below were moved or removed by the ECO.
# Written by scripts/frozen_table.py from both final DEFs (make revb-frozen).
[frozen]
start = "build/asb_top/results/asap7/asb_top/base/6_final.def"
keep = ["clock_tree", "placement", "outline"]
reason = "the flops of the output stage and of the new input register are new sinks of frozen leaves; Rev A's input register and the buffers of the old migration pins were removed, so its clock gate and leaves, which stay in place, now clock no register; the masks of the migration controls moved beside the new pins"
except = [
  "u_mig_out_stage.*",
  "u_mig.u_in_held.held_n*",
  "_25683_",
  "_25697_",
  "_25701_",
  "_26321_",
  "_26322_",
  "_26323_",
  "_26324_",
  "_26325_",
  "_26326_",
  "_26327_",
  "_26328_",
  "_26329_",
  "_26330_",
  "_26331_",
  "_26332_",
  "_26333_",
  "_26334_",
  "_26335_",
  "_26336_",
  "_26337_",
  "_26338_",
  "_26339_",
  "_26340_",
  "_26341_",
  "_26342_",
  "_26343_",
  "_26344_",
  "_26345_",
  "_26346_",
  "_26347_",
  "_26348_",
  "_26349_",
  "_26350_",
  "_26351_",
  "_26352_",
  "_26353_",
  "_26354_",
  "_26355_",
  "_26356_",
  "_26357_",
  "_26358_",
  "_26359_",
  "_26360_",
  "_26361_",
  "_26362_",
  "_26363_",
  "_26364_",
  "_26365_",
  "_26366_",
  "_26367_",
  "_26368_",
  "_26369_",
  "_26370_",
  "_26371_",
  "_26372_",
  "_26373_",
  "_26374_",
  "_26375_",
  "_26376_",
  "_26377_",
  "_26378_",
  "_26379_",
  "_26380_",
  "_26381_",
  "_26382_",
  "_26383_",
  "_26384_",
  "_26385_",
  "_26386_",
  "_26387_",
  "_26388_",
  "_26389_",
  "_26390_",
  "_26391_",
  "_26392_",
  "_26393_",
  "_26394_",
  "_26395_",
  "_26396_",
  "_26397_",
  "_26398_",
  "_26399_",
  "_26400_",
  "_26401_",
  "_26402_",
  "_26403_",
  "_26404_",
  "_26405_",
  "_26406_",
  "_26407_",
  "_26408_",
  "_26409_",
  "_26410_",
  "_26411_",
  "_26412_",
  "_26413_",
  "_26414_",
  "_26415_",
  "_26416_",
  "_26417_",
  "_26418_",
  "_26419_",
  "_26420_",
  "_26421_",
  "_26422_",
  "_26423_",
  "_26424_",
  "_26425_",
  "_26426_",
  "_26427_",
  "_26428_",
  "_26429_",
  "_26430_",
  "_26431_",
  "_26432_",
  "_26433_",
  "_26434_",
  "_26435_",
  "_26436_",
  "_26437_",
  "_26438_",
  "_26439_",
  "_26440_",
  "_26441_",
  "_26442_",
  "_26443_",
  "_26444_",
  "_26445_",
  "_26446_",
  "_26447_",
  "_26448_",
  "_26449_",
  "_26450_",
  "_26451_",
  "_26452_",
  "_26453_",
  "_26454_",
  "_26455_",
  "_26456_",
  "_26457_",
  "_26458_",
  "_26459_",
  "_26460_",
  "_26461_",
  "_26462_",
  "_26463_",
  "_26464_",
  "_26465_",
  "_26466_",
  "_26467_",
  "_26468_",
  "_26469_",
  "_26470_",
  "_26471_",
  "_26472_",
  "_26473_",
  "_26474_",
  "_26475_",
  "_26476_",
  "_26477_",
  "_26478_",
  "_26479_",
  "_26480_",
  "_26481_",
  "_26482_",
  "_26483_",
  "_26484_",
  "_26485_",
  "_26486_",
  "_26487_",
  "_26488_",
  "_26489_",
  "_26490_",
  "_26491_",
  "_26492_",
  "_26493_",
  "_26494_",
  "_26495_",
  "_26496_",
  "_26497_",
  "_26498_",
  "_26499_",
  "_26500_",
  "_26501_",
  "_26502_",
  "_26503_",
  "_26504_",
  "_26505_",
  "_26506_",
  "_26507_",
  "_26508_",
  "_26509_",
  "_26510_",
  "_26511_",
  "_26512_",
  "_26513_",
  "_26514_",
  "_26515_",
  "_26516_",
  "_26517_",
  "_26518_",
  "_26519_",
  "_26520_",
  "_26521_",
  "_26522_",
  "_26523_",
  "_26524_",
  "_26525_",
  "_26526_",
  "_26527_",
  "_26528_",
  "_26529_",
  "_26530_",
  "_26531_",
  "_26532_",
  "_26533_",
  "_26534_",
  "_26535_",
  "_26536_",
  "_26537_",
  "_26538_",
  "_26539_",
  "_26540_",
  "_26541_",
  "_26542_",
  "_26543_",
  "_26544_",
  "_26545_",
  "_26546_",
  "_26547_",
  "_26548_",
  "_26549_",
  "_26550_",
  "_26551_",
  "_26552_",
  "_26553_",
  "_26554_",
  "_26555_",
  "_26556_",
  "_26557_",
  "_26558_",
  "_26559_",
  "_26560_",
  "_26561_",
  "_26562_",
  "_26563_",
  "_26564_",
  "_26565_",
  "_26566_",
  "_26567_",
  "_26568_",
  "_26569_",
  "_26570_",
  "_26571_",
  "_26572_",
  "_26573_",
  "_26574_",
  "_26575_",
  "_26576_",
  "hold47887",
  "hold47891",
  "hold47984",
  "hold47985",
  "hold47986",
  "hold47987",
  "hold47990",
  "hold47991",
  "hold47992",
  "hold48090",
  "hold48109",
  "hold48121",
  "hold48122",
  "hold48124",
  "hold48129",
  "hold48130",
  "hold48191",
  "hold48192",
  "hold48201",
  "hold48202",
  "hold48203",
  "hold48204",
  "hold48205",
  "hold48206",
  "hold48207",
  "hold48208",
  "hold48209",
  "hold48210",
  "hold48211",
  "hold48212",
  "hold48213",
  "hold48214",
  "hold48215",
  "hold48216",
  "hold48217",
  "hold48218",
  "hold48219",
  "hold48220",
  "hold48221",
  "hold48222",
  "hold48223",
  "hold48224",
  "hold48225",
  "hold48226",
  "hold48227",
  "hold48228",
  "hold48229",
  "hold48230",
  "hold48231",
  "hold48232",
  "hold48233",
  "hold48234",
  "hold48235",
  "hold48236",
  "hold48237",
  "hold48238",
  "hold48239",
  "hold48240",
  "hold48241",
  "hold48242",
  "hold48243",
  "hold48244",
  "hold48245",
  "hold48246",
  "hold48247",
  "hold48248",
  "hold48249",
  "hold48250",
  "hold48251",
  "hold48252",
  "hold48254",
  "hold48255",
  "hold48256",
  "hold48257",
  "hold48258",
  "hold48259",
  "hold48260",
  "hold48261",
  "hold48262",
  "hold48263",
  "hold48264",
  "hold48265",
  "hold48266",
  "hold48267",
  "hold48268",
  "hold48269",
  "hold48270",
  "hold48271",
  "hold48272",
  "hold48273",
  "hold48274",
  "hold48275",
  "hold48276",
  "hold48277",
  "hold48278",
  "hold48279",
  "hold48280",
  "hold48281",
  "hold48282",
  "hold48283",
  "hold48284",
  "hold48285",
  "hold48286",
  "hold48287",
  "hold48288",
  "hold48289",
  "hold48290",
  "hold48291",
  "hold48292",
  "hold48293",
  "hold48294",
  "hold48295",
  "hold48296",
  "hold48297",
  "hold48299",
  "hold48300",
  "hold48301",
  "hold48302",
  "hold48303",
  "hold48304",
  "hold48305",
  "hold48306",
  "hold48307",
  "hold48309",
  "hold48310",
  "hold48311",
  "hold48312",
  "hold48314",
  "hold48315",
  "hold48317",
  "hold48318",
  "hold48319",
  "hold48320",
  "hold48321",
  "hold48322",
  "hold48323",
  "hold48324",
  "hold48325",
  "hold48326",
  "hold48327",
  "hold48328",
  "hold48331",
  "hold48333",
  "hold48334",
  "hold48335",
  "hold48336",
  "hold48337",
  "hold48341",
  "hold48342",
  "hold48345",
  "hold48346",
  "hold48347",
  "hold48349",
  "hold48351",
  "hold48354",
  "hold48355",
  "hold48357",
  "hold48358",
  "hold48361",
  "hold48362",
  "hold48365",
  "hold48368",
  "hold48369",
  "hold48371",
  "hold48373",
  "hold48375",
  "hold48376",
  "hold48379",
  "hold48382",
  "hold48391",
  "hold48392",
  "hold48395",
  "hold48401",
  "hold48402",
  "hold48403",
  "hold48408",
  "hold48409",
  "hold48410",
  "hold48414",
  "hold48423",
  "hold48428",
  "hold48431",
  "hold48434",
  "hold48435",
  "hold48437",
  "hold48439",
  "hold48440",
  "hold48443",
  "hold48444",
  "hold48450",
  "hold48453",
  "hold48456",
  "hold48457",
  "hold48463",
  "hold48466",
  "hold48468",
  "hold48478",
  "hold48500",
  "hold48504",
  "hold48507",
  "hold48508",
  "hold48511",
  "hold48525",
  "hold48722",
  "hold51465",
  "hold51466",
  "hold51467",
  "hold51468",
  "hold51469",
  "hold51470",
  "hold51471",
  "hold51472",
  "hold51473",
  "hold51474",
  "hold51475",
  "hold51476",
  "hold51477",
  "hold51478",
  "hold51479",
  "hold51480",
  "hold51481",
  "hold51482",
  "hold51485",
  "hold51486",
  "hold51487",
  "hold51488",
  "hold51489",
  "hold51490",
  "hold51491",
  "hold51492",
  "hold51493",
  "hold51494",
  "hold51495",
  "hold51496",
  "hold51497",
  "hold51498",
  "hold51499",
  "hold51500",
  "hold51501",
  "hold51502",
  "hold51503",
  "hold51504",
  "hold51505",
  "hold51506",
  "hold51507",
  "hold51508",
  "hold51509",
  "hold51510",
  "hold51511",
  "hold51512",
  "hold51517",
  "hold51518",
  "hold51519",
  "hold51520",
  "hold51521",
  "hold51522",
  "hold51523",
  "hold51524",
  "hold51525",
  "hold51526",
  "hold51527",
  "hold51528",
  "hold51531",
  "hold51532",
  "hold51537",
  "hold51538",
  "hold51539",
  "hold51540",
  "hold51541",
  "hold51542",
  "hold51543",
  "hold51544",
  "hold51545",
  "hold51546",
  "hold51549",
  "hold51550",
  "hold51551",
  "hold51552",
  "hold51553",
  "hold51554",
  "hold51557",
  "hold51558",
  "hold51561",
  "hold51562",
  "hold51563",
  "hold51564",
  "hold51565",
  "hold51566",
  "hold51567",
  "hold51568",
  "hold51569",
  "hold51570",
  "hold51571",
  "hold51572",
  "hold51573",
  "hold51574",
  "hold51575",
  "hold51576",
  "hold51577",
  "hold51578",
  "hold51579",
  "hold51580",
  "hold51581",
  "hold51582",
  "hold51583",
  "hold51584",
  "hold51585",
  "hold51586",
  "hold51587",
  "hold51588",
  "hold51589",
  "hold51590",
  "hold51591",
  "hold51592",
  "hold51594",
  "hold51595",
  "hold51596",
  "hold51597",
  "hold51598",
  "hold51599",
  "hold51601",
  "hold51602",
  "hold51603",
  "hold51604",
  "hold51605",
  "hold51606",
  "hold51607",
  "hold51608",
  "hold51609",
  "hold51610",
  "hold51611",
  "hold51612",
  "hold51613",
  "hold51614",
  "hold51615",
  "hold51616",
  "hold51619",
  "hold51620",
  "hold51621",
  "hold51622",
  "hold51630",
  "hold51632",
  "hold51633",
  "hold51634",
  "hold51635",
  "hold51636",
  "hold51637",
  "hold51638",
  "hold51639",
  "hold51640",
  "hold51641",
  "hold51642",
  "hold51643",
  "hold51644",
  "hold51645",
  "hold51647",
  "hold51648",
  "hold51650",
  "hold51651",
  "hold51652",
  "hold51653",
  "hold51654",
  "hold51655",
  "hold51657",
  "hold51658",
  "hold51659",
  "hold51660",
  "hold51661",
  "hold51662",
  "hold51663",
  "hold51664",
  "hold51665",
  "hold51666",
  "hold51667",
  "hold51668",
  "hold51669",
  "hold51670",
  "hold51672",
  "hold51673",
  "hold51674",
  "hold51675",
  "hold51676",
  "hold51677",
  "hold51678",
  "hold51679",
  "hold51682",
  "hold51683",
  "hold51684",
  "hold51685",
  "hold51686",
  "hold51687",
  "hold51688",
  "hold51689",
  "hold51690",
  "hold51691",
  "hold51692",
  "hold51693",
  "hold51694",
  "hold51695",
  "hold51697",
  "hold51698",
  "hold51699",
  "hold51700",
  "hold51701",
  "hold51703",
  "hold51704",
  "hold51706",
  "hold51707",
  "hold51708",
  "hold51709",
  "hold51710",
  "hold51711",
  "hold51712",
  "hold51714",
  "hold51718",
  "hold51719",
  "hold51721",
  "hold51722",
  "hold51726",
  "hold51727",
  "hold51728",
  "hold51729",
  "hold51730",
  "hold51731",
  "hold51732",
  "hold51733",
  "hold51734",
  "hold51737",
  "hold51738",
  "hold51741",
  "hold51744",
  "hold51746",
  "hold51747",
  "hold51750",
  "hold51752",
  "hold51753",
  "hold51755",
  "hold51756",
  "hold51764",
  "hold51768",
  "hold51769",
  "hold51771",
  "hold51773",
  "hold51775",
  "hold51779",
  "hold51800",
  "hold51807",
  "hold51808",
  "hold51811",
  "hold51813",
  "hold51818",
  "hold51821",
  "hold51827",
  "hold51828",
  "hold51829",
  "hold51833",
  "hold51834",
  "hold51840",
  "hold51844",
  "hold51845",
  "hold51847",
  "hold51851",
  "hold51852",
  "hold51854",
  "hold51855",
  "hold51857",
  "hold51858",
  "hold51863",
  "hold51869",
  "hold51877",
  "hold51879",
  "hold51886",
  "hold51887",
  "hold51888",
  "hold51889",
  "hold51890",
  "hold51891",
  "hold52378",
  "hold52381",
  "hold52383",
  "hold52384",
  "hold52385",
  "hold52386",
  "hold52387",
  "hold52388",
  "hold52389",
  "hold52390",
  "hold52391",
  "hold52392",
  "hold52393",
  "hold52394",
  "hold52395",
  "hold52396",
  "hold52397",
  "hold52400",
  "hold52401",
  "hold52402",
  "hold52403",
  "hold52405",
  "hold52407",
  "hold52408",
  "hold52409",
  "hold52410",
  "hold52411",
  "hold52412",
  "hold52413",
  "hold52414",
  "hold52415",
  "hold52417",
  "hold52418",
  "hold52419",
  "hold52420",
  "hold52421",
  "hold52422",
  "hold52423",
  "hold52424",
  "hold52425",
  "hold52426",
  "hold52427",
  "hold52428",
  "hold52429",
  "hold52431",
  "hold52432",
  "hold52439",
  "hold52442",
  "hold52443",
  "hold52445",
  "hold52446",
  "hold52447",
  "hold52448",
  "hold52449",
  "hold52450",
  "hold52452",
  "hold52454",
  "hold52456",
  "hold52457",
  "hold52458",
  "hold52459",
  "hold52460",
  "hold52462",
  "hold52463",
  "hold52464",
  "hold52465",
  "hold52468",
  "hold52469",
  "hold52471",
  "hold52473",
  "hold52474",
  "hold52475",
  "hold52476",
  "hold52477",
  "hold52478",
  "hold52479",
  "hold52482",
  "hold52483",
  "hold52484",
  "hold52485",
  "hold52486",
  "hold52487",
  "hold52489",
  "hold52491",
  "hold52492",
  "hold52493",
  "hold52494",
  "hold52496",
  "hold52497",
  "hold52498",
  "hold52502",
  "hold52505",
  "hold52506",
  "hold52507",
  "hold52509",
  "hold52510",
  "hold52511",
  "hold52512",
  "hold52517",
  "hold52520",
  "hold52521",
  "hold52522",
  "hold52811",
  "hold52812",
  "hold52813",
  "hold52816",
  "hold52823",
  "hold52824",
  "hold52827",
  "hold52828",
  "hold52830",
  "hold52832",
  "hold52833",
  "hold52836",
  "hold52838",
  "hold52839",
  "hold52841",
  "hold52844",
  "hold52846",
  "hold52847",
  "hold52849",
  "hold52855",
  "hold52857",
  "hold52861",
  "hold52862",
  "hold52863",
  "hold52864",
  "hold52865",
  "hold52870",
  "hold52871",
  "hold52875",
  "hold52878",
  "hold52879",
  "hold52880",
  "hold52881",
  "hold52883",
  "hold52885",
  "hold52894",
  "hold52895",
  "hold52896",
  "hold52898",
  "hold52899",
  "hold52901",
  "hold52902",
  "hold52904",
  "hold52905",
  "hold52907",
  "hold52908",
  "hold52909",
  "hold52914",
  "hold52915",
  "hold52918",
  "hold52920",
  "hold52925",
  "hold52926",
  "hold52928",
  "hold52929",
  "hold52930",
  "hold52931",
  "hold52933",
  "hold52934",
  "hold52938",
  "hold52940",
  "hold52941",
  "hold52942",
  "hold52945",
  "hold52946",
  "hold52947",
  "hold52948",
  "hold52952",
  "hold52954",
  "hold52956",
  "hold52959",
  "hold52961",
  "hold52962",
  "hold52963",
  "hold52965",
  "hold52966",
  "hold52967",
  "hold52968",
  "hold52971",
  "hold52972",
  "hold52973",
  "hold52975",
  "hold52976",
  "hold52977",
  "hold52983",
  "hold52985",
  "hold52987",
  "hold52988",
  "hold52989",
  "hold52991",
  "hold52993",
  "hold52997",
  "hold52998",
  "hold52999",
  "hold53000",
  "hold53001",
  "hold53002",
  "hold53003",
  "hold53004",
  "hold53105",
  "hold53106",
  "hold53107",
  "hold53108",
  "hold53109",
  "hold53110",
  "hold53111",
  "hold53112",
  "hold53113",
  "hold53114",
  "hold53115",
  "input562",
  "input563",
  "input564",
  "input565",
  "input566",
  "input567",
  "input568",
  "input569",
  "input570",
  "input571",
  "input572",
  "input573",
  "input574",
  "input575",
  "input576",
  "input577",
  "input578",
  "input579",
  "input580",
  "input581",
  "input582",
  "input583",
  "input584",
  "input585",
  "input586",
  "input587",
  "input588",
  "input589",
  "input590",
  "input591",
  "input592",
  "input593",
  "input594",
  "input595",
  "input596",
  "input597",
  "input598",
  "input599",
  "input600",
  "input601",
  "input602",
  "input603",
  "input604",
  "input605",
  "input606",
  "input607",
  "input608",
  "input609",
  "input610",
  "input611",
  "input612",
  "input613",
  "input614",
  "input615",
  "input616",
  "input617",
  "input618",
  "input619",
  "input620",
  "input621",
  "input622",
  "input623",
  "input624",
  "input625",
  "input626",
  "input627",
  "input628",
  "input629",
  "input630",
  "input631",
  "input632",
  "input633",
  "input634",
  "input635",
  "input636",
  "input637",
  "input638",
  "input639",
  "input640",
  "input641",
  "input642",
  "input643",
  "input644",
  "input645",
  "input646",
  "input647",
  "input648",
  "input649",
  "input650",
  "input651",
  "input652",
  "input653",
  "input654",
  "input655",
  "input656",
  "input657",
  "input658",
  "input659",
  "input660",
  "input661",
  "input662",
  "input663",
  "input664",
  "input665",
  "input666",
  "input667",
  "input668",
  "input669",
  "input670",
  "input671",
  "input672",
  "input673",
  "input674",
  "input675",
  "input676",
  "input677",
  "input678",
  "input679",
  "input680",
  "input681",
  "input682",
  "input683",
  "input684",
  "input685",
  "input686",
  "input687",
  "input688",
  "input689",
  "input690",
  "input691",
  "input692",
  "input693",
  "input694",
  "input695",
  "input696",
  "input697",
  "input698",
  "input699",
  "input700",
  "input701",
  "input702",
  "input703",
  "input704",
  "input705",
  "input706",
  "input707",
  "input708",
  "input709",
  "input710",
  "input711",
  "input712",
  "input713",
  "input714",
  "input715",
  "input716",
  "input717",
  "input718",
  "input719",
  "input720",
  "input721",
  "input722",
  "input723",
  "input724",
  "input725",
  "input726",
  "input727",
  "input728",
  "input729",
  "input730",
  "input731",
  "input732",
  "input733",
  "input734",
  "input735",
  "input736",
  "input737",
  "input738",
  "input739",
  "input740",
  "input741",
  "input742",
  "input743",
  "input744",
  "input745",
  "input746",
  "input747",
  "input748",
  "input749",
  "input750",
  "input751",
  "input752",
  "input753",
  "input754",
  "input755",
  "input756",
  "input757",
  "input758",
  "input759",
  "input760",
  "input761",
  "input762",
  "input763",
  "input764",
  "input765",
  "input766",
  "input767",
  "input768",
  "input769",
  "input770",
  "input771",
  "input772",
  "input773",
  "input774",
  "input775",
  "input776",
  "input777",
  "input778",
  "input779",
  "input780",
  "input781",
  "input782",
  "input783",
  "input784",
  "input785",
  "input786",
  "input787",
  "input788",
  "input789",
  "input790",
  "input791",
  "input792",
  "input793",
  "input794",
  "input795",
  "input796",
  "input797",
  "input798",
  "input799",
  "input800",
  "input801",
  "input802",
  "input803",
  "input804",
  "input805",
  "input806",
  "input807",
  "input808",
  "input809",
  "input810",
  "input811",
  "input812",
  "input813",
  "input814",
  "input815",
  "input816",
  "input817",
  "input821",
  "load_slew40438",
  "load_slew40439",
  "load_slew40440",
  "load_slew40441",
  "load_slew40442",
  "load_slew40443",
  "load_slew40444",
  "load_slew40445",
  "load_slew40446",
  "load_slew40447",
  "load_slew40448",
  "load_slew40449",
  "load_slew40450",
  "load_slew40451",
  "load_slew40452",
  "load_slew40453",
  "load_slew40454",
  "load_slew40455",
  "load_slew40456",
  "load_slew40457",
  "load_slew40458",
  "load_slew41586",
  "load_slew41587",
  "load_slew41588",
  "load_slew41589",
  "load_slew41590",
  "load_slew41591",
  "load_slew41592",
  "load_slew41593",
  "load_slew41594",
  "load_slew41595",
  "load_slew41596",
  "load_slew41597",
  "load_slew41598",
  "load_slew41599",
  "load_slew43014",
  "load_slew43015",
  "load_slew43016",
  "load_slew43017",
  "load_slew43018",
  "load_slew43019",
  "load_slew43020",
  "load_slew43021",
  "load_slew43022",
  "load_slew43023",
  "load_slew43024",
  "load_slew43025",
  "load_slew43026",
  "load_slew43027",
  "load_slew43028",
  "load_slew43029",
  "load_slew43030",
  "load_slew43031",
  "load_slew43032",
  "load_slew43033",
  "load_slew43034",
  "load_slew43035",
  "load_slew43036",
  "load_slew43267",
  "load_slew49408",
  "load_slew49440",
  "output1000",
  "output1001",
  "output1002",
  "output1003",
  "output1004",
  "output1005",
  "output1006",
  "output1007",
  "output1008",
  "output1009",
  "output1010",
  "output1011",
  "output1012",
  "output1013",
  "output1014",
  "output1015",
  "output1016",
  "output1017",
  "output1018",
  "output1019",
  "output1020",
  "output1021",
  "output1022",
  "output1023",
  "output1024",
  "output1025",
  "output1026",
  "output1027",
  "output1028",
  "output1029",
  "output1030",
  "output1031",
  "output1032",
  "output1033",
  "output1034",
  "output1035",
  "output1036",
  "output1037",
  "output1038",
  "output1039",
  "output1040",
  "output1041",
  "output1042",
  "output1043",
  "output1044",
  "output1045",
  "output1046",
  "output1047",
  "output1048",
  "output1049",
  "output1050",
  "output1051",
  "output1052",
  "output1053",
  "output1054",
  "output1055",
  "output1056",
  "output1057",
  "output1058",
  "output1059",
  "output1060",
  "output1061",
  "output1062",
  "output1063",
  "output1064",
  "output1065",
  "output1066",
  "output1067",
  "output1068",
  "output1069",
  "output1070",
  "output1071",
  "output1072",
  "output1073",
  "output1074",
  "output1075",
  "output1076",
  "output1077",
  "output1078",
  "output1079",
  "output1080",
  "output1081",
  "output1082",
  "output1083",
  "output1084",
  "output1085",
  "output1086",
  "output1087",
  "output1088",
  "output1089",
  "output1090",
  "output1091",
  "output1092",
  "output1093",
  "output1094",
  "output1095",
  "output1096",
  "output1097",
  "output1098",
  "output1099",
  "output1100",
  "output1101",
  "output1102",
  "output1103",
  "output1104",
  "output1105",
  "output1106",
  "output1107",
  "output1108",
  "output1109",
  "output1110",
  "output1111",
  "output1112",
  "output1113",
  "output1114",
  "output1115",
  "output1116",
  "output1117",
  "output1118",
  "output1119",
  "output1120",
  "output1121",
  "output1122",
  "output1123",
  "output1124",
  "output1125",
  "output1126",
  "output1127",
  "output1128",
  "output1129",
  "output1130",
  "output1131",
  "output873",
  "output874",
  "output875",
  "output876",
  "output877",
  "output878",
  "output879",
  "output880",
  "output881",
  "output882",
  "output883",
  "output884",
  "output885",
  "output886",
  "output887",
  "output888",
  "output889",
  "output890",
  "output891",
  "output892",
  "output893",
  "output894",
  "output895",
  "output896",
  "output897",
  "output898",
  "output899",
  "output900",
  "output901",
  "output902",
  "output903",
  "output904",
  "output905",
  "output906",
  "output907",
  "output908",
  "output909",
  "output910",
  "output911",
  "output912",
  "output913",
  "output914",
  "output915",
  "output916",
  "output917",
  "output918",
  "output919",
  "output920",
  "output921",
  "output922",
  "output923",
  "output924",
  "output925",
  "output926",
  "output927",
  "output928",
  "output929",
  "output930",
  "output931",
  "output932",
  "output933",
  "output934",
  "output935",
  "output936",
  "output937",
  "output938",
  "output939",
  "output940",
  "output941",
  "output942",
  "output943",
  "output944",
  "output945",
  "output946",
  "output947",
  "output948",
  "output949",
  "output950",
  "output951",
  "output952",
  "output953",
  "output954",
  "output955",
  "output956",
  "output957",
  "output958",
  "output959",
  "output960",
  "output961",
  "output962",
  "output963",
  "output964",
  "output965",
  "output966",
  "output967",
  "output968",
  "output969",
  "output970",
  "output971",
  "output972",
  "output973",
  "output974",
  "output975",
  "output976",
  "output977",
  "output978",
  "output979",
  "output980",
  "output981",
  "output982",
  "output983",
  "output984",
  "output985",
  "output986",
  "output987",
  "output988",
  "output989",
  "output990",
  "output991",
  "output992",
  "output993",
  "output994",
  "output995",
  "output996",
  "output997",
  "output998",
  "output999",
  "port_buffer53068",
  "port_buffer53069",
  "port_buffer53070",
  "port_buffer53071",
  "port_buffer53072",
  "port_buffer53073",
  "port_buffer53074",
  "port_buffer53075",
  "port_buffer53076",
  "port_buffer53077",
  "port_buffer53078",
  "port_buffer53079",
  "port_buffer53080",
  "port_buffer53081",
  "port_buffer53082",
  "port_buffer53083",
  "port_buffer53084",
  "port_buffer53085",
  "port_buffer53086",
  "port_buffer53087",
  "port_buffer53088",
  "port_buffer53089",
  "port_buffer53090",
  "port_buffer53091",
  "port_buffer53092",
  "port_buffer53093",
  "port_buffer53094",
  "port_buffer53095",
  "port_buffer53096",
  "port_buffer53097",
  "port_buffer53098",
  "port_buffer53099",
  "port_buffer53100",
  "port_buffer53101",
  "port_buffer53102",
  "rebuffer43893",
  "rebuffer43894",
  "rebuffer43895",
  "rebuffer43896",
  "rebuffer43897",
  "rebuffer43898",
  "rebuffer43899",
  "rebuffer43900",
  "rebuffer43901",
  "rebuffer43902",
  "rebuffer43903",
  "rebuffer43904",
  "rebuffer43905",
  "rebuffer43906",
  "rebuffer43907",
  "rebuffer43908",
  "rebuffer43909",
  "rebuffer43910",
  "rebuffer43911",
  "rebuffer43912",
  "rebuffer43913",
  "rebuffer43914",
  "rebuffer43915",
  "rebuffer43916",
  "rebuffer43917",
  "rebuffer43918",
  "rebuffer43919",
  "rebuffer43920",
  "rebuffer43921",
  "rebuffer43922",
  "rebuffer43923",
  "rebuffer43924",
  "rebuffer43925",
  "rebuffer43926",
  "rebuffer43927",
  "rebuffer43928",
  "rebuffer43929",
  "rebuffer43930",
  "rebuffer43931",
  "rebuffer43932",
  "rebuffer43933",
  "rebuffer43934",
  "rebuffer43935",
  "rebuffer43936",
  "rebuffer43937",
  "rebuffer43938",
  "rebuffer43939",
  "rebuffer43940",
  "rebuffer43941",
  "rebuffer43942",
  "rebuffer43943",
  "rebuffer43944",
  "rebuffer43945",
  "rebuffer43946",
  "rebuffer43947",
  "rebuffer43948",
  "rebuffer43949",
  "rebuffer43950",
  "rebuffer43951",
  "rebuffer43952",
  "rebuffer43953",
  "rebuffer43954",
  "rebuffer43955",
  "rebuffer43956",
  "rebuffer43957",
  "rebuffer43958",
  "rebuffer43959",
  "rebuffer43960",
  "rebuffer43961",
  "rebuffer43962",
  "rebuffer43963",
  "rebuffer43964",
  "rebuffer43965",
  "rebuffer43966",
  "rebuffer43967",
  "rebuffer43968",
  "rebuffer45650",
  "rebuffer45651",
  "rebuffer45652",
  "rebuffer45660",
  "rebuffer46611",
  "rebuffer46612",
  "rebuffer46613",
  "rebuffer46614",
  "rebuffer46615",
  "rebuffer46616",
  "rebuffer46617",
  "rebuffer46618",
  "rebuffer46619",
  "rebuffer46620",
  "rebuffer46621",
  "rebuffer46622",
  "rebuffer46623",
  "rebuffer46624",
  "rebuffer46625",
  "rebuffer46626",
  "rebuffer46627",
  "rebuffer46628",
  "rebuffer46629",
  "rebuffer46630",
  "rebuffer46631",
  "rebuffer46632",
  "rebuffer46633",
  "rebuffer46634",
  "rebuffer46635",
  "rebuffer46636",
  "rebuffer46637",
  "rebuffer46638",
  "rebuffer46639",
  "rebuffer46640",
  "u_mig.u_in_held.q\\[0\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[100\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[101\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[102\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[103\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[104\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[105\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[106\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[107\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[108\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[109\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[10\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[110\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[111\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[112\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[113\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[114\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[115\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[116\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[117\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[118\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[119\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[11\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[120\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[121\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[122\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[123\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[124\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[125\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[126\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[127\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[128\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[129\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[12\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[130\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[131\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[132\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[133\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[134\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[135\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[136\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[137\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[138\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[139\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[13\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[140\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[141\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[142\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[143\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[144\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[145\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[146\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[147\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[148\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[149\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[14\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[150\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[151\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[152\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[153\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[154\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[155\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[156\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[157\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[158\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[159\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[15\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[160\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[161\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[162\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[163\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[164\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[165\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[166\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[167\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[168\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[169\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[16\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[170\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[171\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[172\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[173\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[174\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[175\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[176\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[177\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[178\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[179\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[17\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[180\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[181\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[182\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[183\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[184\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[185\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[186\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[187\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[188\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[189\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[18\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[190\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[191\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[192\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[193\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[194\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[195\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[196\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[197\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[198\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[199\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[19\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[1\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[200\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[201\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[202\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[203\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[204\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[205\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[206\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[207\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[208\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[209\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[20\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[210\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[211\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[212\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[213\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[214\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[215\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[216\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[217\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[218\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[219\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[21\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[220\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[221\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[222\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[223\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[224\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[225\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[226\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[227\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[228\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[229\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[22\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[230\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[231\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[232\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[233\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[234\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[235\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[236\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[237\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[238\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[239\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[23\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[240\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[241\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[242\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[243\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[244\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[245\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[246\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[247\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[248\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[249\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[24\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[250\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[251\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[252\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[253\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[254\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[255\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[25\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[26\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[27\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[28\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[29\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[2\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[30\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[31\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[32\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[33\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[34\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[35\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[36\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[37\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[38\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[39\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[3\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[40\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[41\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[42\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[43\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[44\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[45\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[46\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[47\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[48\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[49\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[4\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[50\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[51\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[52\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[53\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[54\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[55\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[56\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[57\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[58\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[59\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[5\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[60\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[61\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[62\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[63\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[64\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[65\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[66\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[67\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[68\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[69\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[6\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[70\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[71\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[72\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[73\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[74\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[75\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[76\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[77\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[78\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[79\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[7\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[80\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[81\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[82\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[83\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[84\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[85\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[86\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[87\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[88\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[89\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[8\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[90\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[91\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[92\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[93\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[94\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[95\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[96\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[97\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[98\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[99\\]$_DFF_P_",
  "u_mig.u_in_held.q\\[9\\]$_DFF_P_",
  "clkbuf_0__12194_",
  "clkbuf_leaf_0__12194_",
  "clkbuf_leaf_10__12194_",
  "clkbuf_leaf_11__12194_",
  "clkbuf_leaf_12__12194_",
  "clkbuf_leaf_13__12194_",
  "clkbuf_leaf_14__12194_",
  "clkbuf_leaf_15__12194_",
  "clkbuf_leaf_16__12194_",
  "clkbuf_leaf_17__12194_",
  "clkbuf_leaf_18__12194_",
  "clkbuf_leaf_19__12194_",
  "clkbuf_leaf_1__12194_",
  "clkbuf_leaf_20__12194_",
  "clkbuf_leaf_21__12194_",
  "clkbuf_leaf_22__12194_",
  "clkbuf_leaf_23__12194_",
  "clkbuf_leaf_24__12194_",
  "clkbuf_leaf_25__12194_",
  "clkbuf_leaf_26__12194_",
  "clkbuf_leaf_27__12194_",
  "clkbuf_leaf_28__12194_",
  "clkbuf_leaf_29__12194_",
  "clkbuf_leaf_2__12194_",
  "clkbuf_leaf_30__12194_",
  "clkbuf_leaf_31__12194_",
  "clkbuf_leaf_3__12194_",
  "clkbuf_leaf_4__12194_",
  "clkbuf_leaf_5__12194_",
  "clkbuf_leaf_6__12194_",
  "clkbuf_leaf_7__12194_",
  "clkbuf_leaf_8__12194_",
  "clkbuf_leaf_9__12194_",
  "u_mig.u_in_held.u_gate.u_icg",
]
