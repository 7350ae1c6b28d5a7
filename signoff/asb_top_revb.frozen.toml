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
  "_26129_",
  "_26130_",
  "_26131_",
  "_26132_",
  "_26133_",
  "_26134_",
  "_26135_",
  "_26136_",
  "_26137_",
  "_26138_",
  "_26139_",
  "_26140_",
  "_26141_",
  "_26142_",
  "_26143_",
  "_26144_",
  "_26145_",
  "_26146_",
  "_26147_",
  "_26148_",
  "_26149_",
  "_26150_",
  "_26151_",
  "_26152_",
  "_26153_",
  "_26154_",
  "_26155_",
  "_26156_",
  "_26157_",
  "_26158_",
  "_26159_",
  "_26160_",
  "_26161_",
  "_26162_",
  "_26163_",
  "_26164_",
  "_26165_",
  "_26166_",
  "_26167_",
  "_26168_",
  "_26169_",
  "_26170_",
  "_26171_",
  "_26172_",
  "_26173_",
  "_26174_",
  "_26175_",
  "_26176_",
  "_26177_",
  "_26178_",
  "_26179_",
  "_26180_",
  "_26181_",
  "_26182_",
  "_26183_",
  "_26184_",
  "_26185_",
  "_26186_",
  "_26187_",
  "_26188_",
  "_26189_",
  "_26190_",
  "_26191_",
  "_26192_",
  "_26193_",
  "_26194_",
  "_26195_",
  "_26196_",
  "_26197_",
  "_26198_",
  "_26199_",
  "_26200_",
  "_26201_",
  "_26202_",
  "_26203_",
  "_26204_",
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
  "_26848_",
  "hold46292",
  "hold46293",
  "hold46297",
  "hold46298",
  "hold46300",
  "hold46302",
  "hold46303",
  "hold46304",
  "hold46305",
  "hold46307",
  "hold46308",
  "hold46309",
  "hold46315",
  "hold46322",
  "hold46327",
  "hold46332",
  "hold46338",
  "hold46339",
  "hold46431",
  "hold46432",
  "hold46434",
  "hold46437",
  "hold46439",
  "hold46440",
  "hold46523",
  "hold46524",
  "hold46525",
  "hold46526",
  "hold46527",
  "hold46528",
  "hold46529",
  "hold46530",
  "hold46537",
  "hold46538",
  "hold46540",
  "hold46541",
  "hold46542",
  "hold46544",
  "hold46545",
  "hold46546",
  "hold46548",
  "hold46549",
  "hold46551",
  "hold46557",
  "hold46558",
  "hold46587",
  "hold46588",
  "hold46589",
  "hold46590",
  "hold46591",
  "hold46592",
  "hold46593",
  "hold46594",
  "hold46595",
  "hold46596",
  "hold46597",
  "hold46598",
  "hold46599",
  "hold46600",
  "hold46601",
  "hold46602",
  "hold46603",
  "hold46604",
  "hold46605",
  "hold46606",
  "hold46607",
  "hold46608",
  "hold46609",
  "hold46610",
  "hold46611",
  "hold46612",
  "hold46613",
  "hold46614",
  "hold46615",
  "hold46616",
  "hold46617",
  "hold46618",
  "hold46619",
  "hold46620",
  "hold46621",
  "hold46622",
  "hold46623",
  "hold46624",
  "hold46625",
  "hold46626",
  "hold46627",
  "hold46628",
  "hold46629",
  "hold46630",
  "hold46631",
  "hold46632",
  "hold46633",
  "hold46634",
  "hold46635",
  "hold46636",
  "hold46637",
  "hold46638",
  "hold46639",
  "hold46640",
  "hold46641",
  "hold46642",
  "hold46643",
  "hold46644",
  "hold46645",
  "hold46646",
  "hold46647",
  "hold46648",
  "hold46649",
  "hold46650",
  "hold46651",
  "hold46652",
  "hold46653",
  "hold46654",
  "hold46655",
  "hold46656",
  "hold46657",
  "hold46658",
  "hold46659",
  "hold46660",
  "hold46661",
  "hold46662",
  "hold46663",
  "hold46664",
  "hold46665",
  "hold46666",
  "hold46667",
  "hold46668",
  "hold46669",
  "hold46670",
  "hold46671",
  "hold46672",
  "hold46673",
  "hold46674",
  "hold46675",
  "hold46676",
  "hold46677",
  "hold46678",
  "hold46679",
  "hold46680",
  "hold46681",
  "hold46682",
  "hold46683",
  "hold46684",
  "hold46685",
  "hold46686",
  "hold46687",
  "hold46688",
  "hold46689",
  "hold46690",
  "hold46691",
  "hold46692",
  "hold46693",
  "hold46694",
  "hold46695",
  "hold46696",
  "hold46697",
  "hold46698",
  "hold46699",
  "hold46700",
  "hold46701",
  "hold46702",
  "hold46703",
  "hold46704",
  "hold46705",
  "hold46706",
  "hold46707",
  "hold46708",
  "hold46709",
  "hold46710",
  "hold46711",
  "hold46712",
  "hold46713",
  "hold46714",
  "hold46715",
  "hold46716",
  "hold46717",
  "hold46718",
  "hold46719",
  "hold46720",
  "hold46721",
  "hold46722",
  "hold46723",
  "hold46724",
  "hold46725",
  "hold46726",
  "hold46727",
  "hold46728",
  "hold46729",
  "hold46730",
  "hold46731",
  "hold46732",
  "hold46733",
  "hold46734",
  "hold46735",
  "hold46736",
  "hold46737",
  "hold46738",
  "hold46739",
  "hold46740",
  "hold46741",
  "hold46742",
  "hold46743",
  "hold46744",
  "hold46745",
  "hold46746",
  "hold46747",
  "hold46748",
  "hold46749",
  "hold46750",
  "hold46751",
  "hold46752",
  "hold46753",
  "hold46754",
  "hold46755",
  "hold46756",
  "hold46757",
  "hold46758",
  "hold46759",
  "hold46760",
  "hold46761",
  "hold46763",
  "hold46764",
  "hold46765",
  "hold46766",
  "hold46767",
  "hold46768",
  "hold46769",
  "hold46770",
  "hold46771",
  "hold46772",
  "hold46773",
  "hold46774",
  "hold46775",
  "hold46776",
  "hold46777",
  "hold46778",
  "hold46779",
  "hold46780",
  "hold46781",
  "hold46782",
  "hold46783",
  "hold46784",
  "hold46785",
  "hold46786",
  "hold46787",
  "hold46788",
  "hold46789",
  "hold46790",
  "hold46791",
  "hold46792",
  "hold46793",
  "hold46794",
  "hold46795",
  "hold46796",
  "hold46797",
  "hold46798",
  "hold46799",
  "hold46801",
  "hold46802",
  "hold46804",
  "hold46805",
  "hold46806",
  "hold46807",
  "hold46808",
  "hold46809",
  "hold46810",
  "hold46811",
  "hold46812",
  "hold46813",
  "hold46814",
  "hold46815",
  "hold46816",
  "hold46817",
  "hold46818",
  "hold46819",
  "hold46820",
  "hold46822",
  "hold46823",
  "hold46824",
  "hold46825",
  "hold46827",
  "hold46828",
  "hold46829",
  "hold46830",
  "hold46831",
  "hold46832",
  "hold46835",
  "hold46838",
  "hold46839",
  "hold46840",
  "hold46844",
  "hold46845",
  "hold46913",
  "hold46914",
  "hold46915",
  "hold48561",
  "hold48562",
  "hold48563",
  "hold48564",
  "hold48565",
  "hold48566",
  "hold48569",
  "hold48570",
  "hold48571",
  "hold48572",
  "hold48573",
  "hold48574",
  "hold48575",
  "hold48576",
  "hold48577",
  "hold48579",
  "hold48581",
  "hold48582",
  "hold48584",
  "hold48585",
  "hold48586",
  "hold48587",
  "hold48588",
  "hold48589",
  "hold48590",
  "hold48591",
  "hold48592",
  "hold48595",
  "hold48598",
  "hold48599",
  "hold48601",
  "hold48602",
  "hold48603",
  "hold48604",
  "hold48605",
  "hold48606",
  "hold48608",
  "hold48874",
  "hold48876",
  "hold48877",
  "hold48878",
  "hold48881",
  "hold48883",
  "hold48884",
  "hold48886",
  "hold48890",
  "hold48891",
  "hold48892",
  "hold48893",
  "hold49033",
  "hold49039",
  "hold49042",
  "hold49046",
  "hold49064",
  "hold49068",
  "hold49069",
  "hold49070",
  "hold49071",
  "hold49072",
  "hold49077",
  "hold49178",
  "hold49179",
  "hold49180",
  "hold49181",
  "hold49182",
  "hold49183",
  "hold49184",
  "hold49185",
  "hold49186",
  "hold49187",
  "hold49188",
  "hold49189",
  "hold49190",
  "hold49191",
  "hold49192",
  "hold49193",
  "hold49194",
  "hold49195",
  "hold49196",
  "hold49197",
  "hold49198",
  "hold49199",
  "hold49200",
  "hold49201",
  "hold49202",
  "hold49203",
  "hold49204",
  "hold49205",
  "hold49206",
  "hold49207",
  "hold49208",
  "hold49209",
  "hold49210",
  "hold49211",
  "hold49212",
  "hold49213",
  "hold49214",
  "hold49215",
  "hold49216",
  "hold49217",
  "hold49218",
  "hold49219",
  "hold49220",
  "hold49221",
  "hold49222",
  "hold49223",
  "hold49224",
  "hold49225",
  "hold49226",
  "hold49228",
  "hold49229",
  "hold49230",
  "hold49231",
  "hold49232",
  "hold49233",
  "hold49235",
  "hold49236",
  "hold49237",
  "hold49238",
  "hold49239",
  "hold49240",
  "hold49241",
  "hold49242",
  "hold49243",
  "hold49244",
  "hold49245",
  "hold49249",
  "hold49251",
  "hold49252",
  "hold49253",
  "hold49254",
  "hold49256",
  "hold49257",
  "hold49258",
  "hold49262",
  "hold49264",
  "hold49267",
  "hold49268",
  "hold49269",
  "hold49271",
  "hold49272",
  "hold49273",
  "hold49274",
  "hold49277",
  "hold49278",
  "hold49279",
  "hold49280",
  "hold49281",
  "hold49282",
  "hold49283",
  "hold49284",
  "hold49285",
  "hold49287",
  "hold49289",
  "hold49290",
  "hold49291",
  "hold49293",
  "hold49294",
  "hold49295",
  "hold49299",
  "hold49300",
  "hold49301",
  "hold49304",
  "hold49305",
  "hold49306",
  "hold49307",
  "hold49308",
  "hold49309",
  "hold49310",
  "hold49311",
  "hold49312",
  "hold49313",
  "hold49314",
  "hold49315",
  "hold49316",
  "hold49317",
  "hold49318",
  "hold49319",
  "hold49320",
  "hold49321",
  "hold49322",
  "hold49323",
  "hold49324",
  "hold49325",
  "hold49326",
  "hold49327",
  "hold49328",
  "hold49329",
  "hold49330",
  "hold49331",
  "hold49332",
  "hold49333",
  "hold49334",
  "hold49336",
  "hold49337",
  "hold49338",
  "hold49339",
  "hold49340",
  "hold49341",
  "hold49342",
  "hold49343",
  "hold49344",
  "hold49345",
  "hold49346",
  "hold49364",
  "hold49368",
  "hold49369",
  "hold49370",
  "hold49371",
  "hold49372",
  "hold49373",
  "hold49374",
  "hold49375",
  "hold49376",
  "hold49377",
  "hold49378",
  "hold49379",
  "hold49417",
  "hold49418",
  "hold49419",
  "hold49420",
  "hold49421",
  "hold49422",
  "hold49423",
  "hold49424",
  "hold49425",
  "hold49426",
  "hold49427",
  "hold49428",
  "hold49429",
  "hold49430",
  "hold49431",
  "hold49432",
  "hold49433",
  "hold49434",
  "hold49435",
  "hold49436",
  "hold49437",
  "hold49439",
  "hold49440",
  "hold49441",
  "hold49442",
  "hold49443",
  "hold49444",
  "hold49445",
  "hold49446",
  "hold49447",
  "hold49448",
  "hold49449",
  "hold49450",
  "hold49451",
  "hold49452",
  "hold49453",
  "hold49454",
  "hold49455",
  "hold49456",
  "hold49457",
  "hold49458",
  "hold49459",
  "hold49460",
  "hold49461",
  "hold49462",
  "hold49463",
  "hold49464",
  "hold49466",
  "hold49467",
  "hold49468",
  "hold49469",
  "hold49470",
  "hold49471",
  "hold49472",
  "hold49473",
  "hold49475",
  "hold49476",
  "hold49482",
  "hold49487",
  "hold49488",
  "hold49511",
  "hold49512",
  "hold49513",
  "hold49514",
  "hold49515",
  "hold49516",
  "hold49517",
  "hold49518",
  "hold49519",
  "hold49520",
  "hold49521",
  "hold49522",
  "hold49523",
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
  "hold49624",
  "hold49625",
  "hold49626",
  "hold49627",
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
  "hold49647",
  "hold49648",
  "hold49649",
  "hold49650",
  "hold49651",
  "hold49652",
  "hold49653",
  "hold49655",
  "hold49656",
  "hold49657",
  "hold49658",
  "hold49659",
  "hold49660",
  "hold49661",
  "hold49662",
  "hold49691",
  "hold49692",
  "hold49693",
  "hold49694",
  "hold49695",
  "hold49696",
  "hold49697",
  "hold49698",
  "hold49699",
  "hold49700",
  "hold49701",
  "hold49702",
  "hold49703",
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
  "input818",
  "input819",
  "load_slew38775",
  "load_slew38776",
  "load_slew38777",
  "load_slew38778",
  "load_slew38779",
  "load_slew38780",
  "load_slew38781",
  "load_slew38782",
  "load_slew38783",
  "load_slew38784",
  "load_slew38785",
  "load_slew38786",
  "load_slew38787",
  "load_slew38788",
  "load_slew38789",
  "load_slew38790",
  "load_slew38791",
  "load_slew39957",
  "load_slew39958",
  "load_slew39959",
  "load_slew39960",
  "load_slew39961",
  "load_slew39962",
  "load_slew39963",
  "load_slew41298",
  "load_slew41299",
  "load_slew41300",
  "load_slew41301",
  "load_slew41302",
  "load_slew41303",
  "load_slew41304",
  "load_slew41305",
  "load_slew41306",
  "load_slew41307",
  "load_slew41308",
  "load_slew41309",
  "load_slew41310",
  "load_slew41311",
  "load_slew41312",
  "load_slew41313",
  "load_slew41314",
  "load_slew41315",
  "load_slew41316",
  "load_slew41317",
  "load_slew41318",
  "load_slew41319",
  "load_slew41320",
  "load_slew41321",
  "load_slew41322",
  "load_slew41323",
  "load_slew47307",
  "load_slew47309",
  "load_slew47310",
  "load_slew47311",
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
  "output1132",
  "output1133",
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
  "port_buffer49155",
  "port_buffer49156",
  "port_buffer49157",
  "port_buffer49158",
  "port_buffer49159",
  "port_buffer49160",
  "port_buffer49161",
  "port_buffer49162",
  "port_buffer49163",
  "port_buffer49164",
  "port_buffer49165",
  "port_buffer49166",
  "port_buffer49167",
  "port_buffer49168",
  "port_buffer49169",
  "port_buffer49170",
  "port_buffer49171",
  "port_buffer49172",
  "port_buffer49173",
  "port_buffer49174",
  "port_buffer49175",
  "port_buffer49176",
  "rebuffer42123",
  "rebuffer42124",
  "rebuffer42127",
  "rebuffer42128",
  "rebuffer42129",
  "rebuffer42130",
  "rebuffer42131",
  "rebuffer42132",
  "rebuffer42133",
  "rebuffer42134",
  "rebuffer42135",
  "rebuffer42136",
  "rebuffer42137",
  "rebuffer42140",
  "rebuffer42141",
  "rebuffer42142",
  "rebuffer42145",
  "rebuffer42146",
  "rebuffer42147",
  "rebuffer42148",
  "rebuffer42149",
  "rebuffer42150",
  "rebuffer42151",
  "rebuffer42152",
  "rebuffer42153",
  "rebuffer42154",
  "rebuffer42155",
  "rebuffer42162",
  "rebuffer42163",
  "rebuffer42166",
  "rebuffer42167",
  "rebuffer42168",
  "rebuffer42169",
  "rebuffer42170",
  "rebuffer42171",
  "rebuffer42172",
  "rebuffer42173",
  "rebuffer42174",
  "rebuffer42175",
  "rebuffer42176",
  "rebuffer42177",
  "rebuffer42178",
  "rebuffer42179",
  "rebuffer42180",
  "rebuffer42181",
  "rebuffer42182",
  "rebuffer42183",
  "rebuffer42186",
  "rebuffer42187",
  "rebuffer42188",
  "rebuffer42189",
  "rebuffer42190",
  "rebuffer42191",
  "rebuffer44100",
  "rebuffer44644",
  "rebuffer44645",
  "rebuffer44646",
  "rebuffer44647",
  "rebuffer44648",
  "rebuffer44649",
  "rebuffer44650",
  "rebuffer44651",
  "rebuffer44652",
  "rebuffer44653",
  "rebuffer44654",
  "rebuffer44655",
  "rebuffer44656",
  "rebuffer44657",
  "rebuffer44658",
  "rebuffer44659",
  "rebuffer44660",
  "rebuffer44661",
  "rebuffer44662",
  "rebuffer44663",
  "rebuffer44664",
  "rebuffer44665",
  "rebuffer44666",
  "rebuffer44667",
  "rebuffer44668",
  "rebuffer44971",
  "rebuffer44972",
  "rebuffer44973",
  "rebuffer44975",
  "rebuffer44976",
  "rebuffer44977",
  "rebuffer45516",
  "rebuffer45517",
  "rebuffer45518",
  "rebuffer45519",
  "rebuffer45520",
  "rebuffer45521",
  "rebuffer45522",
  "rebuffer45523",
  "remap45505",
  "remap46189",
  "remap46190",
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
  "wire47920",
  "clkbuf_0__12148_",
  "clkbuf_leaf_0__12148_",
  "clkbuf_leaf_1__12148_",
  "clkbuf_leaf_2__12148_",
  "clkbuf_leaf_3__12148_",
  "clkbuf_leaf_4__12148_",
  "clkbuf_leaf_5__12148_",
  "clkbuf_leaf_6__12148_",
  "clkbuf_leaf_7__12148_",
  "clkbuf_leaf_8__12148_",
  "clkbuf_leaf_9__12148_",
  "u_mig.u_in_held.u_gate.u_icg",
]
