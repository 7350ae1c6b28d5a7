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
  "_25562_",
  "_25576_",
  "_25580_",
  "_26205_",
  "_26206_",
  "_26207_",
  "_26208_",
  "_26209_",
  "_26210_",
  "_26211_",
  "_26212_",
  "_26213_",
  "_26214_",
  "_26215_",
  "_26216_",
  "_26217_",
  "_26218_",
  "_26219_",
  "_26220_",
  "_26221_",
  "_26222_",
  "_26223_",
  "_26224_",
  "_26225_",
  "_26226_",
  "_26227_",
  "_26228_",
  "_26229_",
  "_26230_",
  "_26231_",
  "_26232_",
  "_26233_",
  "_26234_",
  "_26235_",
  "_26236_",
  "_26237_",
  "_26238_",
  "_26239_",
  "_26240_",
  "_26241_",
  "_26242_",
  "_26243_",
  "_26244_",
  "_26245_",
  "_26246_",
  "_26247_",
  "_26248_",
  "_26249_",
  "_26250_",
  "_26251_",
  "_26252_",
  "_26253_",
  "_26254_",
  "_26255_",
  "_26256_",
  "_26257_",
  "_26258_",
  "_26259_",
  "_26260_",
  "_26261_",
  "_26262_",
  "_26263_",
  "_26264_",
  "_26265_",
  "_26266_",
  "_26267_",
  "_26268_",
  "_26269_",
  "_26270_",
  "_26271_",
  "_26272_",
  "_26273_",
  "_26274_",
  "_26275_",
  "_26276_",
  "_26277_",
  "_26278_",
  "_26279_",
  "_26280_",
  "_26281_",
  "_26282_",
  "_26283_",
  "_26284_",
  "_26285_",
  "_26286_",
  "_26287_",
  "_26288_",
  "_26289_",
  "_26290_",
  "_26291_",
  "_26292_",
  "_26293_",
  "_26294_",
  "_26295_",
  "_26296_",
  "_26297_",
  "_26298_",
  "_26299_",
  "_26300_",
  "_26301_",
  "_26302_",
  "_26303_",
  "_26304_",
  "_26305_",
  "_26306_",
  "_26307_",
  "_26308_",
  "_26309_",
  "_26310_",
  "_26311_",
  "_26312_",
  "_26313_",
  "_26314_",
  "_26315_",
  "_26316_",
  "_26317_",
  "_26318_",
  "_26319_",
  "_26320_",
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
  "hold49496",
  "hold49497",
  "hold49498",
  "hold49499",
  "hold49501",
  "hold49502",
  "hold49503",
  "hold49504",
  "hold49505",
  "hold49506",
  "hold49507",
  "hold49508",
  "hold49511",
  "hold49512",
  "hold49513",
  "hold49518",
  "hold49519",
  "hold49579",
  "hold49580",
  "hold49581",
  "hold49582",
  "hold49583",
  "hold49584",
  "hold49585",
  "hold49586",
  "hold49587",
  "hold49588",
  "hold49589",
  "hold49590",
  "hold49591",
  "hold49592",
  "hold49593",
  "hold49594",
  "hold49595",
  "hold49596",
  "hold49597",
  "hold49598",
  "hold49599",
  "hold49600",
  "hold49601",
  "hold49602",
  "hold49603",
  "hold49604",
  "hold49605",
  "hold49606",
  "hold49607",
  "hold49608",
  "hold49609",
  "hold49610",
  "hold49611",
  "hold49612",
  "hold49613",
  "hold49614",
  "hold49615",
  "hold49616",
  "hold49617",
  "hold49618",
  "hold49619",
  "hold49620",
  "hold49621",
  "hold49622",
  "hold49623",
  "hold49624",
  "hold49625",
  "hold49627",
  "hold49628",
  "hold49629",
  "hold49630",
  "hold49631",
  "hold49632",
  "hold49633",
  "hold49634",
  "hold49635",
  "hold49636",
  "hold49637",
  "hold49638",
  "hold49639",
  "hold49640",
  "hold49641",
  "hold49642",
  "hold49643",
  "hold49644",
  "hold49645",
  "hold49646",
  "hold49648",
  "hold49649",
  "hold49650",
  "hold49651",
  "hold49652",
  "hold49654",
  "hold49655",
  "hold49656",
  "hold49657",
  "hold49658",
  "hold49659",
  "hold49661",
  "hold49662",
  "hold49663",
  "hold49664",
  "hold49665",
  "hold49666",
  "hold49667",
  "hold49668",
  "hold49669",
  "hold49670",
  "hold49672",
  "hold49673",
  "hold49674",
  "hold49675",
  "hold49676",
  "hold49677",
  "hold49678",
  "hold49679",
  "hold49680",
  "hold49682",
  "hold49683",
  "hold49684",
  "hold49686",
  "hold49687",
  "hold49688",
  "hold49689",
  "hold49690",
  "hold49692",
  "hold49693",
  "hold49694",
  "hold49695",
  "hold49696",
  "hold49697",
  "hold49698",
  "hold49699",
  "hold49700",
  "hold49702",
  "hold49703",
  "hold49704",
  "hold49705",
  "hold49706",
  "hold49710",
  "hold49781",
  "hold49784",
  "hold49785",
  "hold49786",
  "hold49787",
  "hold49788",
  "hold49789",
  "hold49790",
  "hold49792",
  "hold49793",
  "hold49794",
  "hold49795",
  "hold49796",
  "hold49797",
  "hold49798",
  "hold49799",
  "hold49800",
  "hold49801",
  "hold49803",
  "hold49804",
  "hold49805",
  "hold49809",
  "hold49810",
  "hold49812",
  "hold49814",
  "hold49815",
  "hold49816",
  "hold49817",
  "hold49818",
  "hold49819",
  "hold49822",
  "hold49824",
  "hold49825",
  "hold49826",
  "hold49828",
  "hold49829",
  "hold49830",
  "hold49831",
  "hold49832",
  "hold49833",
  "hold49834",
  "hold49835",
  "hold49837",
  "hold49838",
  "hold49839",
  "hold49841",
  "hold49845",
  "hold49854",
  "hold49880",
  "hold49881",
  "hold49882",
  "hold49883",
  "hold49884",
  "hold49885",
  "hold49886",
  "hold49887",
  "hold49888",
  "hold49889",
  "hold49890",
  "hold49891",
  "hold49892",
  "hold49893",
  "hold49894",
  "hold49895",
  "hold49896",
  "hold49897",
  "hold49898",
  "hold49899",
  "hold49900",
  "hold49901",
  "hold49902",
  "hold49903",
  "hold49904",
  "hold49905",
  "hold49906",
  "hold49907",
  "hold49908",
  "hold49909",
  "hold49910",
  "hold49911",
  "hold49912",
  "hold49913",
  "hold49914",
  "hold49915",
  "hold49916",
  "hold49917",
  "hold49918",
  "hold49919",
  "hold49920",
  "hold49921",
  "hold49922",
  "hold49923",
  "hold49924",
  "hold49925",
  "hold49926",
  "hold49927",
  "hold49928",
  "hold49929",
  "hold49930",
  "hold49931",
  "hold49932",
  "hold49933",
  "hold49934",
  "hold49935",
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
  "hold50070",
  "hold50071",
  "hold50072",
  "hold50073",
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
  "hold50092",
  "hold50093",
  "hold50094",
  "hold50095",
  "hold50096",
  "hold50097",
  "hold50099",
  "hold50100",
  "hold50101",
  "hold50103",
  "hold50104",
  "hold50106",
  "hold50107",
  "hold50112",
  "hold50114",
  "hold52717",
  "hold52718",
  "hold52719",
  "hold52720",
  "hold52721",
  "hold52722",
  "hold52723",
  "hold52724",
  "hold52727",
  "hold52728",
  "hold52729",
  "hold52730",
  "hold52731",
  "hold52732",
  "hold52733",
  "hold52734",
  "hold52735",
  "hold52736",
  "hold52737",
  "hold52738",
  "hold52739",
  "hold52740",
  "hold52741",
  "hold52742",
  "hold52743",
  "hold52746",
  "hold52747",
  "hold52748",
  "hold52749",
  "hold52750",
  "hold52751",
  "hold52752",
  "hold52753",
  "hold52754",
  "hold52755",
  "hold52756",
  "hold52757",
  "hold52758",
  "hold52759",
  "hold52760",
  "hold52761",
  "hold52762",
  "hold52763",
  "hold52764",
  "hold52765",
  "hold52766",
  "hold52767",
  "hold52768",
  "hold52769",
  "hold52770",
  "hold52771",
  "hold52772",
  "hold52773",
  "hold52774",
  "hold52775",
  "hold52776",
  "hold52777",
  "hold52778",
  "hold52779",
  "hold52780",
  "hold52781",
  "hold52782",
  "hold52783",
  "hold52784",
  "hold52785",
  "hold52786",
  "hold52787",
  "hold52788",
  "hold52789",
  "hold52790",
  "hold52791",
  "hold52792",
  "hold52793",
  "hold52794",
  "hold52795",
  "hold52796",
  "hold52797",
  "hold52798",
  "hold52799",
  "hold52800",
  "hold52801",
  "hold52802",
  "hold52803",
  "hold52804",
  "hold52805",
  "hold52806",
  "hold52807",
  "hold52808",
  "hold52809",
  "hold52810",
  "hold52811",
  "hold52812",
  "hold52813",
  "hold52814",
  "hold52815",
  "hold52816",
  "hold52817",
  "hold52818",
  "hold52819",
  "hold52820",
  "hold52821",
  "hold52822",
  "hold52823",
  "hold52824",
  "hold52825",
  "hold52826",
  "hold52827",
  "hold52828",
  "hold52829",
  "hold52830",
  "hold52831",
  "hold52832",
  "hold52833",
  "hold52834",
  "hold52835",
  "hold52836",
  "hold52837",
  "hold52838",
  "hold52839",
  "hold52840",
  "hold52841",
  "hold52842",
  "hold52843",
  "hold52846",
  "hold52847",
  "hold52848",
  "hold52849",
  "hold52850",
  "hold52851",
  "hold52852",
  "hold52853",
  "hold52854",
  "hold52855",
  "hold52856",
  "hold52857",
  "hold52858",
  "hold52859",
  "hold52860",
  "hold52861",
  "hold52862",
  "hold52863",
  "hold52864",
  "hold52865",
  "hold52866",
  "hold52867",
  "hold52868",
  "hold52869",
  "hold53185",
  "hold53186",
  "hold53187",
  "hold53188",
  "hold53189",
  "hold53190",
  "hold53191",
  "hold53192",
  "hold53193",
  "hold53194",
  "hold53195",
  "hold53197",
  "hold53198",
  "hold53199",
  "hold53200",
  "hold53201",
  "hold53202",
  "hold53203",
  "hold53204",
  "hold53206",
  "hold53207",
  "hold53208",
  "hold53209",
  "hold53210",
  "hold53212",
  "hold53213",
  "hold53214",
  "hold53215",
  "hold53216",
  "hold53217",
  "hold53218",
  "hold53219",
  "hold53220",
  "hold53221",
  "hold53222",
  "hold53223",
  "hold53224",
  "hold53225",
  "hold53226",
  "hold53227",
  "hold53228",
  "hold53229",
  "hold53230",
  "hold53231",
  "hold53232",
  "hold53233",
  "hold53234",
  "hold53235",
  "hold53236",
  "hold53237",
  "hold53238",
  "hold53239",
  "hold53240",
  "hold53244",
  "hold53245",
  "hold53246",
  "hold53247",
  "hold53249",
  "hold53250",
  "hold53251",
  "hold53252",
  "hold53253",
  "hold53254",
  "hold53255",
  "hold53256",
  "hold53257",
  "hold53258",
  "hold53260",
  "hold53421",
  "hold53422",
  "hold53423",
  "hold53424",
  "hold53425",
  "hold53426",
  "hold53427",
  "hold53428",
  "hold53429",
  "hold53432",
  "hold53433",
  "hold53434",
  "hold53436",
  "hold53437",
  "hold53438",
  "hold53439",
  "hold53441",
  "hold53444",
  "hold53447",
  "hold53448",
  "hold53449",
  "hold53452",
  "hold53453",
  "hold53455",
  "hold53456",
  "hold53457",
  "hold53458",
  "hold53459",
  "hold53460",
  "hold53461",
  "hold53463",
  "hold53464",
  "hold53465",
  "hold53466",
  "hold53467",
  "hold53470",
  "hold53471",
  "hold53472",
  "hold53473",
  "hold53474",
  "hold53475",
  "hold53476",
  "hold53478",
  "hold53479",
  "hold53480",
  "hold53481",
  "hold53482",
  "hold53483",
  "hold53484",
  "hold53485",
  "hold53486",
  "hold53487",
  "hold53488",
  "hold53489",
  "hold53491",
  "hold53492",
  "hold53493",
  "hold53494",
  "hold53495",
  "hold53496",
  "hold53497",
  "hold53498",
  "hold53499",
  "hold53502",
  "hold53503",
  "hold53504",
  "hold53506",
  "hold53507",
  "hold53508",
  "hold53638",
  "hold53639",
  "hold53640",
  "hold53641",
  "hold53642",
  "hold53643",
  "hold53644",
  "hold53645",
  "hold53646",
  "input561",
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
  "load_slew41463",
  "load_slew41464",
  "load_slew41465",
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
  "load_slew42668",
  "load_slew42669",
  "load_slew42670",
  "load_slew42671",
  "load_slew42672",
  "load_slew42673",
  "load_slew42674",
  "load_slew42675",
  "load_slew44150",
  "load_slew44151",
  "load_slew44152",
  "load_slew44153",
  "load_slew44154",
  "load_slew44155",
  "load_slew44156",
  "load_slew44157",
  "load_slew44158",
  "load_slew44159",
  "load_slew44160",
  "load_slew44161",
  "load_slew44162",
  "load_slew44163",
  "load_slew44164",
  "load_slew44165",
  "load_slew44166",
  "load_slew44167",
  "load_slew44168",
  "load_slew44169",
  "load_slew44170",
  "load_slew44171",
  "load_slew44172",
  "load_slew44173",
  "load_slew44174",
  "load_slew44175",
  "load_slew44176",
  "load_slew51318",
  "load_slew51319",
  "load_slew51320",
  "load_slew51321",
  "load_slew51322",
  "load_slew51323",
  "load_slew51324",
  "load_slew51325",
  "load_slew51326",
  "load_slew51327",
  "load_slew51328",
  "load_slew51329",
  "load_slew51330",
  "load_slew51331",
  "load_slew51332",
  "load_slew51333",
  "load_slew51334",
  "load_slew51335",
  "load_slew51336",
  "load_slew51337",
  "load_slew51338",
  "load_slew51339",
  "load_slew51340",
  "load_slew51341",
  "load_slew51342",
  "load_slew51343",
  "load_slew51344",
  "load_slew51345",
  "load_slew51346",
  "load_slew51347",
  "load_slew51348",
  "load_slew51349",
  "load_slew51350",
  "load_slew51351",
  "load_slew51352",
  "load_slew51353",
  "load_slew51354",
  "load_slew51355",
  "load_slew51356",
  "load_slew51357",
  "load_slew51358",
  "load_slew51359",
  "load_slew51360",
  "load_slew51361",
  "load_slew51362",
  "load_slew51363",
  "load_slew51364",
  "load_slew51365",
  "load_slew51366",
  "load_slew51367",
  "load_slew51368",
  "load_slew51369",
  "load_slew51370",
  "load_slew51371",
  "load_slew51372",
  "load_slew51373",
  "load_slew51374",
  "load_slew51375",
  "load_slew51376",
  "load_slew51377",
  "load_slew51378",
  "load_slew51379",
  "load_slew51380",
  "load_slew51381",
  "load_slew51382",
  "load_slew51383",
  "load_slew51384",
  "load_slew51385",
  "load_slew51386",
  "load_slew51387",
  "load_slew51388",
  "load_slew51389",
  "load_slew51390",
  "load_slew51391",
  "load_slew51392",
  "load_slew51393",
  "load_slew51394",
  "load_slew51395",
  "load_slew51396",
  "load_slew51397",
  "load_slew51398",
  "load_slew51399",
  "load_slew51400",
  "load_slew51401",
  "load_slew51402",
  "load_slew51403",
  "load_slew51404",
  "load_slew51405",
  "load_slew51406",
  "load_slew51407",
  "load_slew51408",
  "load_slew51409",
  "load_slew51475",
  "load_slew51476",
  "load_slew51477",
  "load_slew51478",
  "load_slew51479",
  "load_slew51480",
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
  "port_buffer53606",
  "port_buffer53607",
  "port_buffer53608",
  "port_buffer53609",
  "port_buffer53610",
  "port_buffer53611",
  "port_buffer53612",
  "port_buffer53613",
  "port_buffer53614",
  "port_buffer53615",
  "port_buffer53616",
  "port_buffer53617",
  "port_buffer53618",
  "port_buffer53619",
  "port_buffer53620",
  "port_buffer53621",
  "port_buffer53622",
  "port_buffer53623",
  "port_buffer53624",
  "port_buffer53625",
  "port_buffer53626",
  "port_buffer53627",
  "port_buffer53628",
  "port_buffer53629",
  "port_buffer53630",
  "port_buffer53631",
  "port_buffer53632",
  "port_buffer53633",
  "port_buffer53634",
  "port_buffer53635",
  "port_buffer53636",
  "rebuffer45034",
  "rebuffer45035",
  "rebuffer45036",
  "rebuffer45037",
  "rebuffer45038",
  "rebuffer45039",
  "rebuffer45040",
  "rebuffer45041",
  "rebuffer45042",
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
  "rebuffer45076",
  "rebuffer45077",
  "rebuffer45078",
  "rebuffer45079",
  "rebuffer45080",
  "rebuffer45081",
  "rebuffer45082",
  "rebuffer45083",
  "rebuffer45084",
  "rebuffer45085",
  "rebuffer45086",
  "rebuffer45087",
  "rebuffer45088",
  "rebuffer45089",
  "rebuffer45090",
  "rebuffer45091",
  "rebuffer45092",
  "rebuffer45093",
  "rebuffer45094",
  "rebuffer45095",
  "rebuffer45098",
  "rebuffer45101",
  "rebuffer45102",
  "rebuffer45103",
  "rebuffer45104",
  "rebuffer45105",
  "rebuffer45106",
  "rebuffer45107",
  "rebuffer47000",
  "rebuffer47001",
  "rebuffer47002",
  "rebuffer47822",
  "rebuffer47823",
  "rebuffer47824",
  "rebuffer47825",
  "rebuffer47826",
  "rebuffer47827",
  "rebuffer47828",
  "rebuffer47829",
  "rebuffer47830",
  "rebuffer47831",
  "rebuffer47832",
  "rebuffer47833",
  "rebuffer47834",
  "rebuffer47835",
  "rebuffer47836",
  "rebuffer47837",
  "rebuffer47838",
  "rebuffer47839",
  "rebuffer47840",
  "rebuffer47841",
  "rebuffer47842",
  "rebuffer48675",
  "rebuffer48676",
  "rebuffer48677",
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
  "clkbuf_0__12190_",
  "clkbuf_leaf_0__12190_",
  "clkbuf_leaf_10__12190_",
  "clkbuf_leaf_11__12190_",
  "clkbuf_leaf_12__12190_",
  "clkbuf_leaf_13__12190_",
  "clkbuf_leaf_14__12190_",
  "clkbuf_leaf_15__12190_",
  "clkbuf_leaf_16__12190_",
  "clkbuf_leaf_17__12190_",
  "clkbuf_leaf_18__12190_",
  "clkbuf_leaf_19__12190_",
  "clkbuf_leaf_1__12190_",
  "clkbuf_leaf_20__12190_",
  "clkbuf_leaf_21__12190_",
  "clkbuf_leaf_22__12190_",
  "clkbuf_leaf_23__12190_",
  "clkbuf_leaf_24__12190_",
  "clkbuf_leaf_25__12190_",
  "clkbuf_leaf_26__12190_",
  "clkbuf_leaf_27__12190_",
  "clkbuf_leaf_28__12190_",
  "clkbuf_leaf_29__12190_",
  "clkbuf_leaf_2__12190_",
  "clkbuf_leaf_30__12190_",
  "clkbuf_leaf_31__12190_",
  "clkbuf_leaf_3__12190_",
  "clkbuf_leaf_4__12190_",
  "clkbuf_leaf_5__12190_",
  "clkbuf_leaf_6__12190_",
  "clkbuf_leaf_7__12190_",
  "clkbuf_leaf_8__12190_",
  "clkbuf_leaf_9__12190_",
  "u_mig.u_in_held.u_gate.u_icg",
]
