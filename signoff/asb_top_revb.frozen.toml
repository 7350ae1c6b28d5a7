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
  "hold48034",
  "hold48036",
  "hold48126",
  "hold48127",
  "hold48128",
  "hold48129",
  "hold48130",
  "hold48131",
  "hold48134",
  "hold48135",
  "hold48136",
  "hold48137",
  "hold48235",
  "hold48254",
  "hold48256",
  "hold48264",
  "hold48265",
  "hold48267",
  "hold48274",
  "hold48275",
  "hold48334",
  "hold48335",
  "hold48343",
  "hold48344",
  "hold48345",
  "hold48346",
  "hold48347",
  "hold48348",
  "hold48349",
  "hold48350",
  "hold48351",
  "hold48352",
  "hold48353",
  "hold48354",
  "hold48355",
  "hold48356",
  "hold48357",
  "hold48358",
  "hold48359",
  "hold48360",
  "hold48361",
  "hold48362",
  "hold48363",
  "hold48364",
  "hold48365",
  "hold48366",
  "hold48367",
  "hold48368",
  "hold48369",
  "hold48370",
  "hold48371",
  "hold48372",
  "hold48373",
  "hold48374",
  "hold48375",
  "hold48376",
  "hold48377",
  "hold48378",
  "hold48379",
  "hold48380",
  "hold48381",
  "hold48382",
  "hold48383",
  "hold48384",
  "hold48385",
  "hold48386",
  "hold48387",
  "hold48388",
  "hold48389",
  "hold48390",
  "hold48391",
  "hold48392",
  "hold48393",
  "hold48394",
  "hold48396",
  "hold48397",
  "hold48398",
  "hold48399",
  "hold48400",
  "hold48401",
  "hold48402",
  "hold48403",
  "hold48404",
  "hold48405",
  "hold48406",
  "hold48407",
  "hold48408",
  "hold48409",
  "hold48410",
  "hold48411",
  "hold48412",
  "hold48413",
  "hold48414",
  "hold48415",
  "hold48416",
  "hold48417",
  "hold48418",
  "hold48419",
  "hold48420",
  "hold48421",
  "hold48422",
  "hold48423",
  "hold48424",
  "hold48425",
  "hold48426",
  "hold48427",
  "hold48428",
  "hold48429",
  "hold48430",
  "hold48431",
  "hold48432",
  "hold48433",
  "hold48434",
  "hold48435",
  "hold48436",
  "hold48437",
  "hold48438",
  "hold48439",
  "hold48441",
  "hold48442",
  "hold48443",
  "hold48444",
  "hold48445",
  "hold48446",
  "hold48447",
  "hold48448",
  "hold48449",
  "hold48451",
  "hold48452",
  "hold48453",
  "hold48454",
  "hold48456",
  "hold48457",
  "hold48459",
  "hold48460",
  "hold48461",
  "hold48462",
  "hold48463",
  "hold48464",
  "hold48465",
  "hold48466",
  "hold48467",
  "hold48468",
  "hold48469",
  "hold48470",
  "hold48473",
  "hold48475",
  "hold48476",
  "hold48477",
  "hold48478",
  "hold48479",
  "hold48483",
  "hold48484",
  "hold48487",
  "hold48488",
  "hold48489",
  "hold48491",
  "hold48493",
  "hold48496",
  "hold48497",
  "hold48499",
  "hold48500",
  "hold48503",
  "hold48504",
  "hold48507",
  "hold48510",
  "hold48511",
  "hold48513",
  "hold48516",
  "hold48517",
  "hold48519",
  "hold48521",
  "hold48524",
  "hold48533",
  "hold48534",
  "hold48537",
  "hold48543",
  "hold48544",
  "hold48545",
  "hold48550",
  "hold48551",
  "hold48552",
  "hold48556",
  "hold48565",
  "hold48570",
  "hold48572",
  "hold48575",
  "hold48576",
  "hold48578",
  "hold48580",
  "hold48581",
  "hold48583",
  "hold48585",
  "hold48590",
  "hold48593",
  "hold48596",
  "hold48597",
  "hold48603",
  "hold48606",
  "hold48608",
  "hold48617",
  "hold48641",
  "hold48644",
  "hold48647",
  "hold48648",
  "hold48651",
  "hold48665",
  "hold48861",
  "hold51982",
  "hold51996",
  "hold51997",
  "hold52004",
  "hold52005",
  "hold52012",
  "hold52013",
  "hold52014",
  "hold52015",
  "hold52016",
  "hold52017",
  "hold52020",
  "hold52021",
  "hold52022",
  "hold52023",
  "hold52024",
  "hold52025",
  "hold52030",
  "hold52031",
  "hold52032",
  "hold52033",
  "hold52036",
  "hold52037",
  "hold52040",
  "hold52041",
  "hold52042",
  "hold52043",
  "hold52048",
  "hold52049",
  "hold52050",
  "hold52051",
  "hold52054",
  "hold52055",
  "hold52056",
  "hold52057",
  "hold52058",
  "hold52059",
  "hold52062",
  "hold52063",
  "hold52066",
  "hold52067",
  "hold52070",
  "hold52071",
  "hold52072",
  "hold52073",
  "hold52076",
  "hold52077",
  "hold52078",
  "hold52079",
  "hold52080",
  "hold52081",
  "hold52088",
  "hold52089",
  "hold52092",
  "hold52093",
  "hold52096",
  "hold52097",
  "hold52098",
  "hold52099",
  "hold52102",
  "hold52103",
  "hold52104",
  "hold52105",
  "hold52106",
  "hold52107",
  "hold52110",
  "hold52111",
  "hold52112",
  "hold52113",
  "hold52114",
  "hold52115",
  "hold52116",
  "hold52117",
  "hold52122",
  "hold52123",
  "hold52128",
  "hold52129",
  "hold52130",
  "hold52131",
  "hold52132",
  "hold52133",
  "hold52134",
  "hold52135",
  "hold52136",
  "hold52137",
  "hold52138",
  "hold52139",
  "hold52140",
  "hold52141",
  "hold52147",
  "hold52148",
  "hold52149",
  "hold52150",
  "hold52151",
  "hold52152",
  "hold52153",
  "hold52154",
  "hold52157",
  "hold52158",
  "hold52161",
  "hold52162",
  "hold52163",
  "hold52164",
  "hold52165",
  "hold52166",
  "hold52167",
  "hold52168",
  "hold52169",
  "hold52170",
  "hold52171",
  "hold52172",
  "hold52173",
  "hold52174",
  "hold52175",
  "hold52176",
  "hold52177",
  "hold52178",
  "hold52179",
  "hold52180",
  "hold52181",
  "hold52182",
  "hold52183",
  "hold52184",
  "hold52185",
  "hold52186",
  "hold52187",
  "hold52188",
  "hold52189",
  "hold52191",
  "hold52192",
  "hold52194",
  "hold52195",
  "hold52196",
  "hold52197",
  "hold52198",
  "hold52199",
  "hold52200",
  "hold52201",
  "hold52202",
  "hold52203",
  "hold52204",
  "hold52205",
  "hold52209",
  "hold52210",
  "hold52216",
  "hold52217",
  "hold52218",
  "hold52219",
  "hold52220",
  "hold52221",
  "hold52222",
  "hold52223",
  "hold52225",
  "hold52226",
  "hold52228",
  "hold52229",
  "hold52230",
  "hold52231",
  "hold52232",
  "hold52233",
  "hold52234",
  "hold52235",
  "hold52237",
  "hold52238",
  "hold52240",
  "hold52243",
  "hold52245",
  "hold52246",
  "hold52247",
  "hold52248",
  "hold52249",
  "hold52250",
  "hold52251",
  "hold52252",
  "hold52255",
  "hold52256",
  "hold52258",
  "hold52260",
  "hold52261",
  "hold52263",
  "hold52265",
  "hold52268",
  "hold52269",
  "hold52270",
  "hold52271",
  "hold52272",
  "hold52274",
  "hold52275",
  "hold52277",
  "hold52278",
  "hold52279",
  "hold52280",
  "hold52281",
  "hold52282",
  "hold52283",
  "hold52287",
  "hold52290",
  "hold52293",
  "hold52294",
  "hold52295",
  "hold52296",
  "hold52297",
  "hold52298",
  "hold52299",
  "hold52300",
  "hold52302",
  "hold52306",
  "hold52310",
  "hold52313",
  "hold52314",
  "hold52315",
  "hold52317",
  "hold52318",
  "hold52321",
  "hold52322",
  "hold52326",
  "hold52327",
  "hold52328",
  "hold52329",
  "hold52330",
  "hold52331",
  "hold52332",
  "hold52335",
  "hold52339",
  "hold52341",
  "hold52343",
  "hold52345",
  "hold52349",
  "hold52350",
  "hold52351",
  "hold52352",
  "hold52353",
  "hold52354",
  "hold52357",
  "hold52358",
  "hold52359",
  "hold52361",
  "hold52367",
  "hold52368",
  "hold52370",
  "hold52371",
  "hold52372",
  "hold52377",
  "hold52381",
  "hold52382",
  "hold52396",
  "hold52401",
  "hold52403",
  "hold52406",
  "hold52411",
  "hold52412",
  "hold52413",
  "hold52876",
  "hold52877",
  "hold52878",
  "hold52879",
  "hold52880",
  "hold52881",
  "hold52883",
  "hold52884",
  "hold52885",
  "hold52886",
  "hold52887",
  "hold52890",
  "hold52892",
  "hold52893",
  "hold52894",
  "hold52895",
  "hold52899",
  "hold52901",
  "hold52902",
  "hold52903",
  "hold52904",
  "hold52905",
  "hold52908",
  "hold52909",
  "hold52911",
  "hold52912",
  "hold52913",
  "hold52914",
  "hold52915",
  "hold52918",
  "hold52921",
  "hold52922",
  "hold52923",
  "hold52924",
  "hold52925",
  "hold52926",
  "hold52927",
  "hold52928",
  "hold52931",
  "hold52934",
  "hold52935",
  "hold52938",
  "hold52941",
  "hold52942",
  "hold52943",
  "hold52944",
  "hold52946",
  "hold52947",
  "hold52948",
  "hold52950",
  "hold52953",
  "hold52954",
  "hold52955",
  "hold52958",
  "hold52959",
  "hold52962",
  "hold52964",
  "hold52966",
  "hold52969",
  "hold52970",
  "hold52973",
  "hold52974",
  "hold52976",
  "hold52977",
  "hold52979",
  "hold52981",
  "hold52986",
  "hold52987",
  "hold52988",
  "hold52991",
  "hold52992",
  "hold52993",
  "hold52996",
  "hold52997",
  "hold52998",
  "hold52999",
  "hold53001",
  "hold53002",
  "hold53004",
  "hold53005",
  "hold53006",
  "hold53007",
  "hold53008",
  "hold53009",
  "hold53010",
  "hold53011",
  "hold53012",
  "hold53013",
  "hold53014",
  "hold53019",
  "hold53021",
  "hold53023",
  "hold53025",
  "hold53028",
  "hold53029",
  "hold53030",
  "hold53033",
  "hold53036",
  "hold53043",
  "hold53044",
  "hold53045",
  "hold53046",
  "hold53047",
  "hold53048",
  "hold53294",
  "hold53305",
  "hold53312",
  "hold53313",
  "hold53314",
  "hold53316",
  "hold53319",
  "hold53321",
  "hold53322",
  "hold53325",
  "hold53326",
  "hold53327",
  "hold53329",
  "hold53332",
  "hold53334",
  "hold53335",
  "hold53337",
  "hold53339",
  "hold53340",
  "hold53342",
  "hold53344",
  "hold53345",
  "hold53346",
  "hold53348",
  "hold53349",
  "hold53353",
  "hold53354",
  "hold53359",
  "hold53361",
  "hold53362",
  "hold53363",
  "hold53366",
  "hold53368",
  "hold53369",
  "hold53370",
  "hold53371",
  "hold53372",
  "hold53374",
  "hold53375",
  "hold53378",
  "hold53379",
  "hold53380",
  "hold53382",
  "hold53384",
  "hold53385",
  "hold53390",
  "hold53391",
  "hold53393",
  "hold53397",
  "hold53400",
  "hold53401",
  "hold53403",
  "hold53405",
  "hold53406",
  "hold53407",
  "hold53408",
  "hold53409",
  "hold53410",
  "hold53416",
  "hold53418",
  "hold53420",
  "hold53421",
  "hold53423",
  "hold53429",
  "hold53433",
  "hold53440",
  "hold53441",
  "hold53442",
  "hold53443",
  "hold53444",
  "hold53445",
  "hold53446",
  "hold53447",
  "hold53569",
  "hold53570",
  "hold53571",
  "hold53572",
  "hold53573",
  "hold53574",
  "hold53575",
  "hold53576",
  "hold53577",
  "hold53579",
  "hold53580",
  "hold53581",
  "hold53582",
  "input562",
  "input563",
  "input564",
  "input565",
  "input566",
  "input567",
  "input568",
  "input569",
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
  "port_buffer53531",
  "port_buffer53532",
  "port_buffer53533",
  "port_buffer53534",
  "port_buffer53535",
  "port_buffer53536",
  "port_buffer53537",
  "port_buffer53538",
  "port_buffer53539",
  "port_buffer53540",
  "port_buffer53541",
  "port_buffer53542",
  "port_buffer53543",
  "port_buffer53544",
  "port_buffer53545",
  "port_buffer53546",
  "port_buffer53547",
  "port_buffer53548",
  "port_buffer53549",
  "port_buffer53550",
  "port_buffer53551",
  "port_buffer53552",
  "port_buffer53553",
  "port_buffer53554",
  "port_buffer53555",
  "port_buffer53556",
  "port_buffer53557",
  "port_buffer53558",
  "port_buffer53559",
  "port_buffer53560",
  "port_buffer53561",
  "port_buffer53562",
  "port_buffer53563",
  "port_buffer53564",
  "rebuffer43895",
  "rebuffer43896",
  "rebuffer43897",
  "rebuffer43898",
  "rebuffer43899",
  "rebuffer43900",
  "rebuffer43905",
  "rebuffer43906",
  "rebuffer43907",
  "rebuffer43908",
  "rebuffer43909",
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
  "rebuffer43969",
  "rebuffer43970",
  "rebuffer45689",
  "rebuffer45699",
  "rebuffer46650",
  "rebuffer46651",
  "rebuffer46652",
  "rebuffer46653",
  "rebuffer46654",
  "rebuffer46655",
  "rebuffer46656",
  "rebuffer46657",
  "rebuffer46658",
  "rebuffer46659",
  "rebuffer46660",
  "rebuffer46661",
  "rebuffer46662",
  "rebuffer46663",
  "rebuffer46664",
  "rebuffer46665",
  "rebuffer46666",
  "rebuffer46667",
  "rebuffer46668",
  "rebuffer46669",
  "rebuffer46670",
  "rebuffer46671",
  "rebuffer46672",
  "rebuffer46673",
  "rebuffer46674",
  "rebuffer46675",
  "rebuffer46676",
  "rebuffer46677",
  "rebuffer46678",
  "rebuffer46679",
  "rebuffer47126",
  "rebuffer47127",
  "rebuffer47128",
  "rebuffer47129",
  "rebuffer47606",
  "rebuffer50230",
  "rebuffer50231",
  "rebuffer50232",
  "rebuffer50233",
  "rebuffer50234",
  "rebuffer50235",
  "rebuffer50236",
  "rebuffer50237",
  "rebuffer50238",
  "rebuffer50239",
  "rebuffer50240",
  "rebuffer50241",
  "rebuffer50242",
  "rebuffer50243",
  "rebuffer50244",
  "rebuffer50245",
  "rebuffer50246",
  "rebuffer50247",
  "rebuffer50248",
  "rebuffer50249",
  "rebuffer50250",
  "rebuffer50251",
  "rebuffer50252",
  "rebuffer50253",
  "rebuffer50254",
  "rebuffer50255",
  "rebuffer50256",
  "rebuffer50257",
  "rebuffer50258",
  "rebuffer50259",
  "rebuffer50260",
  "rebuffer50261",
  "rebuffer50262",
  "rebuffer50263",
  "rebuffer50264",
  "rebuffer50265",
  "rebuffer50266",
  "rebuffer50267",
  "rebuffer50268",
  "rebuffer50269",
  "rebuffer50270",
  "rebuffer50271",
  "rebuffer50272",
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
