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
  "_25688_",
  "_25702_",
  "_25706_",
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
  "_26577_",
  "_26578_",
  "_26579_",
  "_26580_",
  "_26581_",
  "_26582_",
  "_26583_",
  "hold49565",
  "hold49568",
  "hold49596",
  "hold49618",
  "hold49625",
  "hold49651",
  "hold49665",
  "hold49666",
  "hold49667",
  "hold49668",
  "hold49669",
  "hold49670",
  "hold49671",
  "hold49919",
  "hold49920",
  "hold49922",
  "hold49923",
  "hold49924",
  "hold49927",
  "hold49928",
  "hold49929",
  "hold49930",
  "hold49932",
  "hold49933",
  "hold49934",
  "hold49936",
  "hold49937",
  "hold49938",
  "hold49939",
  "hold49940",
  "hold49941",
  "hold49942",
  "hold49943",
  "hold49944",
  "hold49945",
  "hold49946",
  "hold49947",
  "hold49948",
  "hold49949",
  "hold49950",
  "hold49951",
  "hold49952",
  "hold49953",
  "hold49954",
  "hold49955",
  "hold49956",
  "hold49957",
  "hold49958",
  "hold49959",
  "hold49960",
  "hold49961",
  "hold49962",
  "hold49963",
  "hold49964",
  "hold49965",
  "hold49966",
  "hold49967",
  "hold49968",
  "hold49969",
  "hold49970",
  "hold49971",
  "hold49972",
  "hold49973",
  "hold49974",
  "hold49975",
  "hold49976",
  "hold49977",
  "hold49978",
  "hold49979",
  "hold49980",
  "hold49981",
  "hold49982",
  "hold49983",
  "hold49984",
  "hold49985",
  "hold49986",
  "hold49987",
  "hold49988",
  "hold49989",
  "hold49990",
  "hold49991",
  "hold49992",
  "hold49993",
  "hold49994",
  "hold49995",
  "hold49996",
  "hold49997",
  "hold49998",
  "hold49999",
  "hold50000",
  "hold50001",
  "hold50002",
  "hold50003",
  "hold50004",
  "hold50005",
  "hold50006",
  "hold50007",
  "hold50008",
  "hold50009",
  "hold50010",
  "hold50011",
  "hold50012",
  "hold50013",
  "hold50014",
  "hold50015",
  "hold50016",
  "hold50017",
  "hold50018",
  "hold50019",
  "hold50020",
  "hold50021",
  "hold50022",
  "hold50023",
  "hold50024",
  "hold50025",
  "hold50026",
  "hold50027",
  "hold50028",
  "hold50029",
  "hold50030",
  "hold50031",
  "hold50032",
  "hold50033",
  "hold50034",
  "hold50035",
  "hold50036",
  "hold50037",
  "hold50038",
  "hold50039",
  "hold50040",
  "hold50041",
  "hold50042",
  "hold50043",
  "hold50044",
  "hold50045",
  "hold50046",
  "hold50047",
  "hold50048",
  "hold50049",
  "hold50050",
  "hold50051",
  "hold50052",
  "hold50053",
  "hold50054",
  "hold50055",
  "hold50056",
  "hold50057",
  "hold50058",
  "hold50059",
  "hold50060",
  "hold50061",
  "hold50062",
  "hold50063",
  "hold50064",
  "hold50065",
  "hold50066",
  "hold50067",
  "hold50068",
  "hold50069",
  "hold50070",
  "hold50071",
  "hold50072",
  "hold50074",
  "hold50075",
  "hold50076",
  "hold50077",
  "hold50078",
  "hold50079",
  "hold50080",
  "hold50081",
  "hold50082",
  "hold50083",
  "hold50084",
  "hold50085",
  "hold50086",
  "hold50087",
  "hold50088",
  "hold50089",
  "hold50090",
  "hold50091",
  "hold50092",
  "hold50093",
  "hold50094",
  "hold50095",
  "hold50096",
  "hold50097",
  "hold50098",
  "hold50099",
  "hold50100",
  "hold50101",
  "hold50102",
  "hold50103",
  "hold50104",
  "hold50105",
  "hold50106",
  "hold50107",
  "hold50108",
  "hold50109",
  "hold50110",
  "hold50111",
  "hold50112",
  "hold50114",
  "hold50115",
  "hold50143",
  "hold50179",
  "hold50180",
  "hold50181",
  "hold50182",
  "hold50184",
  "hold50185",
  "hold50186",
  "hold50187",
  "hold50188",
  "hold50189",
  "hold50190",
  "hold50191",
  "hold50192",
  "hold50193",
  "hold50194",
  "hold50195",
  "hold50196",
  "hold50197",
  "hold50198",
  "hold50200",
  "hold50201",
  "hold50202",
  "hold50203",
  "hold50204",
  "hold50205",
  "hold50206",
  "hold50207",
  "hold50208",
  "hold50209",
  "hold50210",
  "hold50213",
  "hold50215",
  "hold50217",
  "hold50218",
  "hold50219",
  "hold50220",
  "hold50222",
  "hold50224",
  "hold50225",
  "hold50226",
  "hold50227",
  "hold50228",
  "hold50232",
  "hold50233",
  "hold50234",
  "hold50236",
  "hold50240",
  "hold50241",
  "hold50242",
  "hold50243",
  "hold50246",
  "hold50247",
  "hold50248",
  "hold50250",
  "hold50251",
  "hold50252",
  "hold50254",
  "hold50255",
  "hold50256",
  "hold50259",
  "hold50263",
  "hold50266",
  "hold50267",
  "hold50268",
  "hold50269",
  "hold50270",
  "hold50273",
  "hold50276",
  "hold50278",
  "hold50280",
  "hold50283",
  "hold50284",
  "hold50287",
  "hold50288",
  "hold50289",
  "hold50290",
  "hold50291",
  "hold50294",
  "hold50296",
  "hold50297",
  "hold50298",
  "hold50300",
  "hold50301",
  "hold50304",
  "hold50307",
  "hold50308",
  "hold50309",
  "hold50310",
  "hold50312",
  "hold50315",
  "hold50318",
  "hold50319",
  "hold50321",
  "hold50322",
  "hold50323",
  "hold50324",
  "hold50325",
  "hold50326",
  "hold50330",
  "hold50331",
  "hold50335",
  "hold50337",
  "hold50339",
  "hold50340",
  "hold50342",
  "hold50346",
  "hold50347",
  "hold50349",
  "hold50351",
  "hold50352",
  "hold50356",
  "hold50360",
  "hold50361",
  "hold50362",
  "hold50363",
  "hold50365",
  "hold50366",
  "hold50367",
  "hold50368",
  "hold50369",
  "hold50371",
  "hold50372",
  "hold50373",
  "hold50375",
  "hold50376",
  "hold50377",
  "hold50378",
  "hold50379",
  "hold50380",
  "hold50384",
  "hold50385",
  "hold50386",
  "hold50388",
  "hold50389",
  "hold50393",
  "hold50395",
  "hold50396",
  "hold50397",
  "hold50399",
  "hold50403",
  "hold50410",
  "hold50415",
  "hold50418",
  "hold50456",
  "hold50457",
  "hold50458",
  "hold50468",
  "hold50489",
  "hold50496",
  "hold50501",
  "hold50502",
  "hold50508",
  "hold50509",
  "hold50520",
  "hold50537",
  "hold50539",
  "hold50544",
  "hold50545",
  "hold50557",
  "hold50558",
  "hold50560",
  "hold50566",
  "hold50567",
  "hold50569",
  "hold50577",
  "hold50583",
  "hold50585",
  "hold50593",
  "hold50595",
  "hold50597",
  "hold50598",
  "hold50612",
  "hold50618",
  "hold50620",
  "hold50623",
  "hold50624",
  "hold50632",
  "hold50644",
  "hold50658",
  "hold50677",
  "hold50678",
  "hold50680",
  "hold50714",
  "hold50716",
  "hold50725",
  "hold50738",
  "hold50748",
  "hold50757",
  "hold50841",
  "hold54083",
  "hold54084",
  "hold54085",
  "hold54086",
  "hold54117",
  "hold54118",
  "hold54119",
  "hold54120",
  "hold54139",
  "hold54140",
  "hold54141",
  "hold54163",
  "hold54164",
  "hold54165",
  "hold54169",
  "hold54170",
  "hold54171",
  "hold54190",
  "hold54191",
  "hold54192",
  "hold54199",
  "hold54200",
  "hold54201",
  "hold54208",
  "hold54209",
  "hold54210",
  "hold54211",
  "hold54212",
  "hold54213",
  "hold54214",
  "hold54215",
  "hold54216",
  "hold54223",
  "hold54224",
  "hold54225",
  "hold54232",
  "hold54233",
  "hold54234",
  "hold54235",
  "hold54236",
  "hold54237",
  "hold54238",
  "hold54239",
  "hold54240",
  "hold54241",
  "hold54242",
  "hold54243",
  "hold54244",
  "hold54245",
  "hold54246",
  "hold54247",
  "hold54248",
  "hold54249",
  "hold54250",
  "hold54251",
  "hold54252",
  "hold54253",
  "hold54254",
  "hold54255",
  "hold54256",
  "hold54257",
  "hold54258",
  "hold54263",
  "hold54264",
  "hold54265",
  "hold54266",
  "hold54267",
  "hold54268",
  "hold54269",
  "hold54270",
  "hold54271",
  "hold54272",
  "hold54273",
  "hold54274",
  "hold54277",
  "hold54278",
  "hold54279",
  "hold54284",
  "hold54285",
  "hold54286",
  "hold54287",
  "hold54288",
  "hold54289",
  "hold54296",
  "hold54297",
  "hold54298",
  "hold54299",
  "hold54300",
  "hold54301",
  "hold54302",
  "hold54303",
  "hold54304",
  "hold54307",
  "hold54308",
  "hold54309",
  "hold54310",
  "hold54311",
  "hold54312",
  "hold54313",
  "hold54314",
  "hold54317",
  "hold54318",
  "hold54319",
  "hold54320",
  "hold54321",
  "hold54322",
  "hold54323",
  "hold54324",
  "hold54327",
  "hold54328",
  "hold54331",
  "hold54332",
  "hold54335",
  "hold54336",
  "hold54337",
  "hold54338",
  "hold54341",
  "hold54342",
  "hold54343",
  "hold54344",
  "hold54347",
  "hold54348",
  "hold54355",
  "hold54356",
  "hold54357",
  "hold54358",
  "hold54361",
  "hold54362",
  "hold54363",
  "hold54364",
  "hold54365",
  "hold54366",
  "hold54367",
  "hold54368",
  "hold54369",
  "hold54370",
  "hold54371",
  "hold54372",
  "hold54373",
  "hold54374",
  "hold54375",
  "hold54376",
  "hold54377",
  "hold54378",
  "hold54379",
  "hold54380",
  "hold54381",
  "hold54382",
  "hold54383",
  "hold54384",
  "hold54385",
  "hold54386",
  "hold54387",
  "hold54388",
  "hold54389",
  "hold54390",
  "hold54391",
  "hold54392",
  "hold54393",
  "hold54394",
  "hold54395",
  "hold54396",
  "hold54397",
  "hold54402",
  "hold54403",
  "hold54404",
  "hold54405",
  "hold54406",
  "hold54407",
  "hold54408",
  "hold54969",
  "hold54970",
  "hold54971",
  "hold54972",
  "hold54973",
  "hold54974",
  "hold54975",
  "hold54976",
  "hold54977",
  "hold54978",
  "hold54979",
  "hold54980",
  "hold54981",
  "hold54982",
  "hold54984",
  "hold54985",
  "hold54986",
  "hold54987",
  "hold54988",
  "hold54989",
  "hold54990",
  "hold54991",
  "hold54992",
  "hold54993",
  "hold54994",
  "hold54995",
  "hold54996",
  "hold54997",
  "hold54998",
  "hold54999",
  "hold55000",
  "hold55002",
  "hold55003",
  "hold55004",
  "hold55005",
  "hold55006",
  "hold55007",
  "hold55008",
  "hold55009",
  "hold55010",
  "hold55011",
  "hold55012",
  "hold55013",
  "hold55014",
  "hold55015",
  "hold55016",
  "hold55017",
  "hold55018",
  "hold55019",
  "hold55020",
  "hold55022",
  "hold55023",
  "hold55024",
  "hold55025",
  "hold55026",
  "hold55027",
  "hold55028",
  "hold55029",
  "hold55031",
  "hold55033",
  "hold55034",
  "hold55039",
  "hold55042",
  "hold55043",
  "hold55044",
  "hold55045",
  "hold55048",
  "hold55049",
  "hold55050",
  "hold55058",
  "hold55337",
  "hold55338",
  "hold55339",
  "hold55340",
  "hold55341",
  "hold55342",
  "hold55344",
  "hold55345",
  "hold55349",
  "hold55350",
  "hold55351",
  "hold55352",
  "hold55353",
  "hold55355",
  "hold55356",
  "hold55357",
  "hold55362",
  "hold55366",
  "hold55369",
  "hold55373",
  "hold55374",
  "hold55377",
  "hold55379",
  "hold55380",
  "hold55381",
  "hold55383",
  "hold55386",
  "hold55387",
  "hold55388",
  "hold55390",
  "hold55394",
  "hold55395",
  "hold55398",
  "hold55404",
  "hold55406",
  "hold55407",
  "hold55410",
  "hold55411",
  "hold55413",
  "hold55414",
  "hold55415",
  "hold55416",
  "hold55418",
  "hold55420",
  "hold55421",
  "hold55422",
  "hold55423",
  "hold55425",
  "hold55426",
  "hold55427",
  "hold55428",
  "hold55429",
  "hold55430",
  "hold55433",
  "hold55434",
  "hold55435",
  "hold55436",
  "hold55437",
  "hold55440",
  "hold55441",
  "hold55443",
  "hold55445",
  "hold55449",
  "hold55450",
  "hold55451",
  "hold55452",
  "hold55454",
  "hold55455",
  "hold55456",
  "hold55457",
  "hold55459",
  "hold55460",
  "hold55461",
  "hold55465",
  "hold55791",
  "hold55792",
  "hold55793",
  "hold55794",
  "hold55795",
  "hold55796",
  "hold55797",
  "hold55800",
  "hold55802",
  "hold55803",
  "hold55804",
  "hold55805",
  "hold55806",
  "hold55807",
  "hold55809",
  "hold55810",
  "hold55811",
  "hold55813",
  "hold55814",
  "hold55815",
  "hold55816",
  "hold55817",
  "hold55818",
  "hold55819",
  "hold55820",
  "hold55821",
  "hold55822",
  "hold55823",
  "hold55824",
  "hold55825",
  "hold55826",
  "hold55827",
  "hold55828",
  "hold55829",
  "hold55831",
  "hold55835",
  "hold55837",
  "hold55839",
  "hold55840",
  "hold55841",
  "hold55940",
  "hold55941",
  "hold55943",
  "hold55944",
  "hold55945",
  "hold55946",
  "hold55948",
  "hold55950",
  "hold55951",
  "hold55952",
  "hold55953",
  "hold55954",
  "hold55955",
  "hold55956",
  "hold55957",
  "hold55958",
  "hold55959",
  "hold55961",
  "hold55962",
  "hold55963",
  "hold55964",
  "hold55965",
  "hold55966",
  "hold55967",
  "hold55968",
  "hold55969",
  "hold56241",
  "hold56242",
  "hold56243",
  "hold56244",
  "hold56245",
  "hold56246",
  "hold56248",
  "hold56249",
  "hold56250",
  "hold56252",
  "hold56253",
  "hold56254",
  "hold56256",
  "hold56258",
  "hold56259",
  "hold56260",
  "hold56262",
  "hold56264",
  "hold56265",
  "hold56266",
  "hold56267",
  "hold56268",
  "hold56269",
  "hold56271",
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
  "load_slew41466",
  "load_slew41467",
  "load_slew41468",
  "load_slew41469",
  "load_slew41470",
  "load_slew41471",
  "load_slew41472",
  "load_slew41473",
  "load_slew41474",
  "load_slew41475",
  "load_slew41476",
  "load_slew41477",
  "load_slew42613",
  "load_slew42614",
  "load_slew42615",
  "load_slew42616",
  "load_slew42617",
  "load_slew42618",
  "load_slew42619",
  "load_slew42620",
  "load_slew44066",
  "load_slew44067",
  "load_slew44068",
  "load_slew44069",
  "load_slew44070",
  "load_slew44071",
  "load_slew44072",
  "load_slew44073",
  "load_slew44074",
  "load_slew44075",
  "load_slew44076",
  "load_slew44077",
  "load_slew44078",
  "load_slew44079",
  "load_slew44080",
  "load_slew44081",
  "load_slew44082",
  "load_slew44083",
  "load_slew44084",
  "load_slew44085",
  "load_slew52044",
  "load_slew52045",
  "load_slew52046",
  "load_slew52047",
  "load_slew52048",
  "load_slew52049",
  "load_slew52050",
  "load_slew52051",
  "load_slew52052",
  "load_slew52053",
  "load_slew52054",
  "load_slew52055",
  "load_slew52056",
  "load_slew52057",
  "load_slew52058",
  "load_slew52059",
  "load_slew52060",
  "load_slew52061",
  "load_slew52062",
  "load_slew52063",
  "load_slew52064",
  "load_slew52065",
  "load_slew52066",
  "load_slew52067",
  "load_slew52068",
  "load_slew52069",
  "load_slew52070",
  "load_slew52071",
  "load_slew52072",
  "load_slew52073",
  "load_slew52074",
  "load_slew52075",
  "load_slew52076",
  "load_slew52077",
  "load_slew52078",
  "load_slew52079",
  "load_slew52080",
  "load_slew52081",
  "load_slew52082",
  "load_slew52083",
  "load_slew52084",
  "load_slew52085",
  "load_slew52086",
  "load_slew52087",
  "load_slew52088",
  "load_slew52089",
  "load_slew52090",
  "load_slew52091",
  "load_slew52092",
  "load_slew52093",
  "load_slew52094",
  "load_slew52095",
  "load_slew52096",
  "load_slew52097",
  "load_slew52098",
  "load_slew52099",
  "load_slew52100",
  "load_slew52101",
  "load_slew52102",
  "load_slew52103",
  "load_slew52104",
  "load_slew52105",
  "load_slew52106",
  "load_slew52107",
  "load_slew52108",
  "load_slew52109",
  "load_slew52110",
  "load_slew52111",
  "load_slew52112",
  "load_slew52113",
  "load_slew52114",
  "load_slew52115",
  "load_slew52116",
  "load_slew52117",
  "load_slew52118",
  "load_slew52119",
  "load_slew52120",
  "load_slew52121",
  "load_slew52122",
  "load_slew52123",
  "load_slew52124",
  "load_slew52125",
  "load_slew52126",
  "load_slew52127",
  "load_slew52128",
  "load_slew52129",
  "load_slew52130",
  "load_slew52131",
  "load_slew52132",
  "load_slew52133",
  "load_slew52134",
  "load_slew52135",
  "load_slew52136",
  "load_slew52137",
  "load_slew52138",
  "load_slew52139",
  "load_slew52140",
  "load_slew52141",
  "load_slew52142",
  "load_slew52143",
  "load_slew52144",
  "load_slew52145",
  "load_slew52146",
  "load_slew52147",
  "load_slew52148",
  "load_slew52149",
  "load_slew52150",
  "load_slew52151",
  "load_slew52182",
  "load_slew52183",
  "load_slew52184",
  "load_slew52185",
  "load_slew52201",
  "load_slew52202",
  "load_slew52203",
  "load_slew52204",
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
  "port_buffer55753",
  "port_buffer55754",
  "port_buffer55755",
  "port_buffer55756",
  "port_buffer55757",
  "port_buffer55758",
  "port_buffer55759",
  "port_buffer55760",
  "port_buffer55761",
  "port_buffer55762",
  "port_buffer55763",
  "port_buffer55764",
  "port_buffer55765",
  "port_buffer55766",
  "port_buffer55767",
  "port_buffer55768",
  "port_buffer55769",
  "port_buffer55770",
  "port_buffer55771",
  "port_buffer55772",
  "port_buffer55773",
  "port_buffer55774",
  "port_buffer55775",
  "port_buffer55776",
  "port_buffer55777",
  "port_buffer55778",
  "port_buffer55779",
  "port_buffer55780",
  "port_buffer55781",
  "port_buffer55782",
  "port_buffer55783",
  "port_buffer55784",
  "port_buffer55785",
  "port_buffer55786",
  "port_buffer55787",
  "port_buffer55788",
  "rebuffer45010",
  "rebuffer45011",
  "rebuffer45012",
  "rebuffer45013",
  "rebuffer45014",
  "rebuffer45015",
  "rebuffer45016",
  "rebuffer45017",
  "rebuffer45018",
  "rebuffer45019",
  "rebuffer45020",
  "rebuffer45021",
  "rebuffer45024",
  "rebuffer45025",
  "rebuffer45026",
  "rebuffer45027",
  "rebuffer45028",
  "rebuffer45029",
  "rebuffer45030",
  "rebuffer45031",
  "rebuffer45032",
  "rebuffer45033",
  "rebuffer45034",
  "rebuffer45035",
  "rebuffer45036",
  "rebuffer45037",
  "rebuffer45038",
  "rebuffer45039",
  "rebuffer45040",
  "rebuffer45043",
  "rebuffer45044",
  "rebuffer45045",
  "rebuffer45046",
  "rebuffer45047",
  "rebuffer45048",
  "rebuffer45049",
  "rebuffer45050",
  "rebuffer45051",
  "rebuffer45052",
  "rebuffer45053",
  "rebuffer45054",
  "rebuffer45055",
  "rebuffer45056",
  "rebuffer45057",
  "rebuffer45058",
  "rebuffer45059",
  "rebuffer45060",
  "rebuffer45061",
  "rebuffer45062",
  "rebuffer45063",
  "rebuffer45064",
  "rebuffer45065",
  "rebuffer45066",
  "rebuffer45067",
  "rebuffer45068",
  "rebuffer45069",
  "rebuffer45070",
  "rebuffer45071",
  "rebuffer45072",
  "rebuffer45073",
  "rebuffer45074",
  "rebuffer45075",
  "rebuffer46336",
  "rebuffer46337",
  "rebuffer46344",
  "rebuffer47173",
  "rebuffer47174",
  "rebuffer47175",
  "rebuffer47176",
  "rebuffer47177",
  "rebuffer47178",
  "rebuffer47179",
  "rebuffer47180",
  "rebuffer47181",
  "rebuffer47182",
  "rebuffer47183",
  "rebuffer47184",
  "rebuffer47185",
  "rebuffer47186",
  "rebuffer47187",
  "rebuffer47188",
  "rebuffer47189",
  "rebuffer47190",
  "rebuffer47191",
  "rebuffer48511",
  "rebuffer48512",
  "rebuffer49220",
  "rebuffer49456",
  "rebuffer52480",
  "rebuffer52481",
  "rebuffer52482",
  "rebuffer52483",
  "rebuffer52484",
  "rebuffer52485",
  "rebuffer52486",
  "rebuffer52487",
  "rebuffer52488",
  "rebuffer52489",
  "rebuffer52490",
  "rebuffer52491",
  "rebuffer52492",
  "rebuffer52493",
  "rebuffer52494",
  "rebuffer52495",
  "rebuffer52496",
  "rebuffer52497",
  "rebuffer52498",
  "rebuffer52499",
  "rebuffer52500",
  "rebuffer52501",
  "rebuffer52502",
  "rebuffer52503",
  "rebuffer52504",
  "rebuffer52505",
  "rebuffer52506",
  "rebuffer52507",
  "rebuffer52508",
  "rebuffer52509",
  "rebuffer52510",
  "rebuffer52511",
  "rebuffer52512",
  "rebuffer52513",
  "rebuffer52514",
  "rebuffer52515",
  "rebuffer52516",
  "rebuffer52517",
  "rebuffer52518",
  "rebuffer52519",
  "rebuffer52520",
  "rebuffer52521",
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
  "clkbuf_0__12195_",
  "clkbuf_2_0__f__12195_",
  "clkbuf_2_1__f__12195_",
  "clkbuf_2_2__f__12195_",
  "clkbuf_2_3__f__12195_",
  "clkbuf_leaf_0__12195_",
  "clkbuf_leaf_10__12195_",
  "clkbuf_leaf_11__12195_",
  "clkbuf_leaf_12__12195_",
  "clkbuf_leaf_13__12195_",
  "clkbuf_leaf_14__12195_",
  "clkbuf_leaf_15__12195_",
  "clkbuf_leaf_16__12195_",
  "clkbuf_leaf_17__12195_",
  "clkbuf_leaf_18__12195_",
  "clkbuf_leaf_19__12195_",
  "clkbuf_leaf_1__12195_",
  "clkbuf_leaf_20__12195_",
  "clkbuf_leaf_21__12195_",
  "clkbuf_leaf_22__12195_",
  "clkbuf_leaf_23__12195_",
  "clkbuf_leaf_24__12195_",
  "clkbuf_leaf_25__12195_",
  "clkbuf_leaf_26__12195_",
  "clkbuf_leaf_27__12195_",
  "clkbuf_leaf_28__12195_",
  "clkbuf_leaf_29__12195_",
  "clkbuf_leaf_2__12195_",
  "clkbuf_leaf_30__12195_",
  "clkbuf_leaf_31__12195_",
  "clkbuf_leaf_32__12195_",
  "clkbuf_leaf_33__12195_",
  "clkbuf_leaf_34__12195_",
  "clkbuf_leaf_35__12195_",
  "clkbuf_leaf_36__12195_",
  "clkbuf_leaf_37__12195_",
  "clkbuf_leaf_38__12195_",
  "clkbuf_leaf_39__12195_",
  "clkbuf_leaf_3__12195_",
  "clkbuf_leaf_40__12195_",
  "clkbuf_leaf_41__12195_",
  "clkbuf_leaf_42__12195_",
  "clkbuf_leaf_4__12195_",
  "clkbuf_leaf_5__12195_",
  "clkbuf_leaf_6__12195_",
  "clkbuf_leaf_7__12195_",
  "clkbuf_leaf_8__12195_",
  "clkbuf_leaf_9__12195_",
  "u_mig.u_in_held.u_gate.u_icg",
]
