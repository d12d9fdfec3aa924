# Written by eco2/frozen_except.py from the stage's list of removed 1.1 cells (1311).
[frozen]
reason = "hold buffers whose endpoints keep the hold margin without them, buffers of hold chains that one delay cell replaces, and tie cells whose pins a nearby tie cell of the same kind takes over; no other 1.1 cell is removed or moved"
except = [
  "_121990__9873",
  "_121999__9871",
  "_122006__9872",
  "_122010__9875",
  "hold12543",
  "hold12544",
  "hold12548",
  "hold12561",
  "hold12570",
  "hold12576",
  "hold12578",
  "hold12584",
  "hold12588",
  "hold12618",
  "hold12620",
  "hold12628",
  "hold12673",
  "hold12685",
  "hold12689",
  "hold12696",
  "hold12777",
  "hold12778",
  "hold12779",
  "hold12780",
  "hold12783",
  "hold12784",
  "hold12786",
  "hold12788",
  "hold12792",
  "hold12798",
  "hold12799",
  "hold12801",
  "hold12804",
  "hold12805",
  "hold12808",
  "hold12809",
  "hold12810",
  "hold12811",
  "hold12813",
  "hold12814",
  "hold12815",
  "hold12819",
  "hold12823",
  "hold12830",
  "hold12832",
  "hold12836",
  "hold12837",
  "hold12841",
  "hold12843",
  "hold12854",
  "hold12860",
  "hold12872",
  "hold12873",
  "hold12874",
  "hold12878",
  "hold12887",
  "hold12891",
  "hold12892",
  "hold12893",
  "hold12903",
  "hold12913",
  "hold12915",
  "hold12918",
  "hold12919",
  "hold12936",
  "hold12946",
  "hold12960",
  "hold12963",
  "hold12972",
  "hold12982",
  "hold12989",
  "hold12990",
  "hold12991",
  "hold12994",
  "hold12995",
  "hold12999",
  "hold13000",
  "hold13004",
  "hold13006",
  "hold13011",
  "hold13012",
  "hold13016",
  "hold13027",
  "hold13030",
  "hold13035",
  "hold13039",
  "hold13058",
  "hold13065",
  "hold13066",
  "hold13070",
  "hold13072",
  "hold13076",
  "hold13080",
  "hold13082",
  "hold13089",
  "hold13090",
  "hold13092",
  "hold13094",
  "hold13100",
  "hold13104",
  "hold13119",
  "hold13124",
  "hold13133",
  "hold13143",
  "hold13167",
  "hold13220",
  "hold13227",
  "hold13228",
  "hold13239",
  "hold13240",
  "hold13243",
  "hold13244",
  "hold13245",
  "hold13248",
  "hold13249",
  "hold13250",
  "hold13253",
  "hold13254",
  "hold13257",
  "hold13259",
  "hold13260",
  "hold13265",
  "hold13266",
  "hold13269",
  "hold13272",
  "hold13275",
  "hold13278",
  "hold13281",
  "hold13283",
  "hold13284",
  "hold13286",
  "hold13289",
  "hold13290",
  "hold13292",
  "hold13293",
  "hold13295",
  "hold13296",
  "hold13298",
  "hold13299",
  "hold13301",
  "hold13302",
  "hold13305",
  "hold13308",
  "hold13311",
  "hold13313",
  "hold13314",
  "hold13316",
  "hold13317",
  "hold13322",
  "hold13323",
  "hold13325",
  "hold13326",
  "hold13328",
  "hold13331",
  "hold13334",
  "hold13335",
  "hold13337",
  "hold13338",
  "hold13341",
  "hold13343",
  "hold13344",
  "hold13347",
  "hold13350",
  "hold13353",
  "hold13356",
  "hold13359",
  "hold13364",
  "hold13365",
  "hold13367",
  "hold13368",
  "hold13371",
  "hold13374",
  "hold13377",
  "hold13379",
  "hold13382",
  "hold13383",
  "hold13386",
  "hold13389",
  "hold13391",
  "hold13392",
  "hold13394",
  "hold13395",
  "hold13400",
  "hold13401",
  "hold13404",
  "hold13406",
  "hold13407",
  "hold13410",
  "hold13412",
  "hold13413",
  "hold13418",
  "hold13419",
  "hold13421",
  "hold13424",
  "hold13425",
  "hold13427",
  "hold13428",
  "hold13432",
  "hold13434",
  "hold13437",
  "hold13441",
  "hold13443",
  "hold13446",
  "hold13449",
  "hold13455",
  "hold13458",
  "hold13460",
  "hold13461",
  "hold13463",
  "hold13469",
  "hold13473",
  "hold13478",
  "hold13479",
  "hold13481",
  "hold13482",
  "hold13483",
  "hold13485",
  "hold13488",
  "hold13491",
  "hold13494",
  "hold13495",
  "hold13503",
  "hold13505",
  "hold13506",
  "hold13512",
  "hold13515",
  "hold13518",
  "hold13523",
  "hold13524",
  "hold13527",
  "hold13532",
  "hold13533",
  "hold13536",
  "hold13539",
  "hold13542",
  "hold13544",
  "hold13550",
  "hold13557",
  "hold13560",
  "hold13569",
  "hold13575",
  "hold13577",
  "hold13578",
  "hold13584",
  "hold13586",
  "hold13587",
  "hold13589",
  "hold13590",
  "hold13591",
  "hold13593",
  "hold13596",
  "hold13598",
  "hold13602",
  "hold13604",
  "hold13609",
  "hold13611",
  "hold13614",
  "hold13617",
  "hold13620",
  "hold13622",
  "hold13623",
  "hold13626",
  "hold13630",
  "hold13632",
  "hold13634",
  "hold13639",
  "hold13640",
  "hold13646",
  "hold13648",
  "hold13652",
  "hold13654",
  "hold13656",
  "hold13661",
  "hold13667",
  "hold13669",
  "hold13671",
  "hold13687",
  "hold13690",
  "hold13693",
  "hold13695",
  "hold13698",
  "hold13701",
  "hold13704",
  "hold13707",
  "hold13710",
  "hold13715",
  "hold13720",
  "hold13725",
  "hold13727",
  "hold13736",
  "hold13750",
  "hold13753",
  "hold13764",
  "hold13767",
  "hold13794",
  "hold13830",
  "hold13856",
  "hold13858",
  "hold13860",
  "hold13862",
  "hold13864",
  "hold13871",
  "hold13873",
  "hold13875",
  "hold13912",
  "hold13913",
  "hold13916",
  "hold13923",
  "hold13924",
  "hold13931",
  "hold13932",
  "hold13934",
  "hold13945",
  "hold13948",
  "hold13953",
  "hold13956",
  "hold13959",
  "hold13960",
  "hold13962",
  "hold13965",
  "hold13973",
  "hold13975",
  "hold13982",
  "hold13994",
  "hold14002",
  "hold14068",
  "hold14079",
  "hold14090",
  "hold14284",
  "hold14287",
  "hold14298",
  "hold14299",
  "hold14301",
  "hold14304",
  "hold14307",
  "hold14357",
  "hold14358",
  "hold14359",
  "hold14365",
  "hold14366",
  "hold14367",
  "hold14373",
  "hold14374",
  "hold14375",
  "hold14381",
  "hold14382",
  "hold14383",
  "hold14389",
  "hold14390",
  "hold14391",
  "hold14397",
  "hold14398",
  "hold14399",
  "hold14405",
  "hold14406",
  "hold14407",
  "hold14413",
  "hold14414",
  "hold14415",
  "hold14421",
  "hold14422",
  "hold14423",
  "hold14429",
  "hold14430",
  "hold14431",
  "hold14437",
  "hold14438",
  "hold14439",
  "hold14445",
  "hold14446",
  "hold14447",
  "hold14453",
  "hold14454",
  "hold14455",
  "hold14461",
  "hold14462",
  "hold14463",
  "hold14469",
  "hold14470",
  "hold14471",
  "hold14477",
  "hold14478",
  "hold14479",
  "hold14485",
  "hold14486",
  "hold14487",
  "hold14493",
  "hold14494",
  "hold14495",
  "hold14501",
  "hold14502",
  "hold14503",
  "hold14509",
  "hold14510",
  "hold14511",
  "hold14517",
  "hold14518",
  "hold14519",
  "hold14525",
  "hold14526",
  "hold14527",
  "hold14533",
  "hold14534",
  "hold14535",
  "hold14541",
  "hold14542",
  "hold14543",
  "hold14549",
  "hold14550",
  "hold14553",
  "hold14555",
  "hold14557",
  "hold14558",
  "hold14562",
  "hold14565",
  "hold14566",
  "hold14567",
  "hold14573",
  "hold14574",
  "hold14575",
  "hold14581",
  "hold14582",
  "hold14583",
  "hold14589",
  "hold14590",
  "hold14591",
  "hold14597",
  "hold14598",
  "hold14599",
  "hold14605",
  "hold14606",
  "hold14607",
  "hold14613",
  "hold14614",
  "hold14615",
  "hold14621",
  "hold14622",
  "hold14623",
  "hold14625",
  "hold14629",
  "hold14630",
  "hold14631",
  "hold14637",
  "hold14638",
  "hold14644",
  "hold14645",
  "hold14646",
  "hold14647",
  "hold14653",
  "hold14654",
  "hold14655",
  "hold14661",
  "hold14662",
  "hold14663",
  "hold14669",
  "hold14670",
  "hold14671",
  "hold14677",
  "hold14678",
  "hold14679",
  "hold14685",
  "hold14686",
  "hold14687",
  "hold14688",
  "hold14693",
  "hold14694",
  "hold14695",
  "hold14701",
  "hold14702",
  "hold14703",
  "hold14708",
  "hold14709",
  "hold14710",
  "hold14711",
  "hold14717",
  "hold14718",
  "hold14719",
  "hold14725",
  "hold14726",
  "hold14727",
  "hold14733",
  "hold14734",
  "hold14735",
  "hold14741",
  "hold14742",
  "hold14743",
  "hold14749",
  "hold14750",
  "hold14751",
  "hold14757",
  "hold14763",
  "hold14768",
  "hold14769",
  "hold14773",
  "hold14777",
  "hold14835",
  "hold15501",
  "hold15507",
  "hold15509",
  "hold15515",
  "hold15517",
  "hold15519",
  "hold15521",
  "hold15537",
  "hold15541",
  "hold15557",
  "hold15657",
  "hold15681",
  "hold15699",
  "hold15707",
  "hold15717",
  "hold15723",
  "hold15731",
  "hold15735",
  "hold15749",
  "hold15761",
  "hold15767",
  "hold15783",
  "hold15785",
  "hold15787",
  "hold15805",
  "hold15807",
  "hold15813",
  "hold15817",
  "hold15829",
  "hold15833",
  "hold15843",
  "hold15845",
  "hold15855",
  "hold15859",
  "hold15861",
  "hold15863",
  "hold15867",
  "hold15869",
  "hold15873",
  "hold15877",
  "hold15897",
  "hold15907",
  "hold15915",
  "hold15921",
  "hold15923",
  "hold15931",
  "hold15937",
  "hold15939",
  "hold15943",
  "hold15945",
  "hold15947",
  "hold15949",
  "hold16048",
  "hold16059",
  "hold16063",
  "hold16079",
  "hold16084",
  "hold16087",
  "hold16100",
  "hold16110",
  "hold16169",
  "hold16170",
  "hold16171",
  "hold16172",
  "hold16173",
  "hold16174",
  "hold16175",
  "hold16176",
  "hold16177",
  "hold16178",
  "hold16179",
  "hold16180",
  "hold16181",
  "hold16182",
  "hold16183",
  "hold16184",
  "hold16185",
  "hold16186",
  "hold16187",
  "hold16188",
  "hold16189",
  "hold16190",
  "hold16191",
  "hold16193",
  "hold16194",
  "hold16195",
  "hold16196",
  "hold16197",
  "hold16198",
  "hold16199",
  "hold16200",
  "hold16201",
  "hold16202",
  "hold16203",
  "hold16204",
  "hold16205",
  "hold16206",
  "hold16207",
  "hold16208",
  "hold16209",
  "hold16210",
  "hold16211",
  "hold16212",
  "hold16213",
  "hold16214",
  "hold16215",
  "hold16216",
  "hold16217",
  "hold16218",
  "hold16219",
  "hold16220",
  "hold16221",
  "hold16222",
  "hold16223",
  "hold16224",
  "hold16225",
  "hold16226",
  "hold16227",
  "hold16228",
  "hold16229",
  "hold16230",
  "hold16231",
  "hold16232",
  "hold16233",
  "hold16234",
  "hold16235",
  "hold16236",
  "hold16237",
  "hold16238",
  "hold16239",
  "hold16240",
  "hold16241",
  "hold16242",
  "hold16243",
  "hold16244",
  "hold16245",
  "hold16246",
  "hold16247",
  "hold16248",
  "hold16249",
  "hold16250",
  "hold16251",
  "hold16252",
  "hold16253",
  "hold16254",
  "hold16255",
  "hold16256",
  "hold16257",
  "hold16258",
  "hold16259",
  "hold16260",
  "hold16261",
  "hold16263",
  "hold16264",
  "hold16265",
  "hold16267",
  "hold16268",
  "hold16269",
  "hold16271",
  "hold16272",
  "hold16273",
  "hold16275",
  "hold16276",
  "hold16277",
  "hold16279",
  "hold16280",
  "hold16281",
  "hold16283",
  "hold16284",
  "hold16285",
  "hold16287",
  "hold16288",
  "hold16289",
  "hold16290",
  "hold16291",
  "hold16292",
  "hold16293",
  "hold16294",
  "hold16295",
  "hold16296",
  "hold16297",
  "hold16298",
  "hold16299",
  "hold16300",
  "hold16301",
  "hold16303",
  "hold16304",
  "hold16305",
  "hold16307",
  "hold16308",
  "hold16311",
  "hold16312",
  "hold16313",
  "hold16314",
  "hold16315",
  "hold16316",
  "hold16317",
  "hold16319",
  "hold16320",
  "hold16321",
  "hold16323",
  "hold16324",
  "hold16325",
  "hold16327",
  "hold16328",
  "hold16329",
  "hold16331",
  "hold16332",
  "hold16333",
  "hold16335",
  "hold16336",
  "hold16337",
  "hold16339",
  "hold16340",
  "hold16341",
  "hold16344",
  "hold16345",
  "hold16346",
  "hold16348",
  "hold16349",
  "hold16350",
  "hold16351",
  "hold16353",
  "hold16354",
  "hold16355",
  "hold16356",
  "hold16357",
  "hold16358",
  "hold16359",
  "hold16360",
  "hold16361",
  "hold16362",
  "hold16363",
  "hold16364",
  "hold16365",
  "hold16366",
  "hold16367",
  "hold16368",
  "hold16369",
  "hold16370",
  "hold16371",
  "hold16372",
  "hold16373",
  "hold16374",
  "hold16375",
  "hold16376",
  "hold16377",
  "hold16378",
  "hold16379",
  "hold16380",
  "hold16381",
  "hold16382",
  "hold16383",
  "hold16384",
  "hold16385",
  "hold16386",
  "hold16387",
  "hold16388",
  "hold16389",
  "hold16390",
  "hold16391",
  "hold16392",
  "hold16393",
  "hold16394",
  "hold16395",
  "hold16396",
  "hold16397",
  "hold16398",
  "hold16400",
  "hold16401",
  "hold16402",
  "hold16403",
  "hold16404",
  "hold16405",
  "hold16406",
  "hold16407",
  "hold16408",
  "hold16416",
  "hold16419",
  "hold16422",
  "hold16425",
  "hold16428",
  "hold16431",
  "hold16434",
  "hold16437",
  "hold16440",
  "hold16443",
  "hold16446",
  "hold16449",
  "hold16452",
  "hold16455",
  "hold16458",
  "hold16461",
  "hold16464",
  "hold16467",
  "hold16470",
  "hold16473",
  "hold16476",
  "hold16479",
  "hold16482",
  "hold16485",
  "hold16488",
  "hold16491",
  "hold16494",
  "hold16497",
  "hold16500",
  "hold16503",
  "hold16507",
  "hold16511",
  "hold16515",
  "hold16519",
  "hold16520",
  "hold16523",
  "hold16527",
  "hold16531",
  "hold16535",
  "hold16539",
  "hold16543",
  "hold16546",
  "hold16549",
  "hold16552",
  "hold16555",
  "hold16558",
  "hold16561",
  "hold16564",
  "hold16567",
  "hold16570",
  "hold16573",
  "hold16576",
  "hold16579",
  "hold16582",
  "hold16585",
  "hold16588",
  "hold16591",
  "hold16594",
  "hold16597",
  "hold16600",
  "hold16603",
  "hold16606",
  "hold16609",
  "hold16612",
  "hold16615",
  "hold16618",
  "hold16621",
  "hold16624",
  "hold16627",
  "hold16630",
  "hold16633",
  "hold16636",
  "hold16639",
  "hold16642",
  "hold16645",
  "hold16648",
  "hold16651",
  "hold16654",
  "hold16657",
  "hold16660",
  "hold16663",
  "hold16666",
  "hold16669",
  "hold16672",
  "hold16675",
  "hold16678",
  "hold16681",
  "hold16684",
  "hold16687",
  "hold16690",
  "hold16693",
  "hold16696",
  "hold16699",
  "hold16702",
  "hold16705",
  "hold16708",
  "hold16711",
  "hold16714",
  "hold16717",
  "hold16720",
  "hold16723",
  "hold16726",
  "hold16729",
  "hold16732",
  "hold16735",
  "hold16738",
  "hold16741",
  "hold16744",
  "hold16747",
  "hold16750",
  "hold16753",
  "hold16756",
  "hold16759",
  "hold16762",
  "hold16765",
  "hold16768",
  "hold16771",
  "hold16774",
  "hold16777",
  "hold16780",
  "hold16783",
  "hold16786",
  "hold16789",
  "hold16792",
  "hold16795",
  "hold16798",
  "hold16801",
  "hold16804",
  "hold16807",
  "hold16810",
  "hold16813",
  "hold16816",
  "hold16819",
  "hold16822",
  "hold16825",
  "hold16828",
  "hold16831",
  "hold16834",
  "hold16837",
  "hold16840",
  "hold16843",
  "hold16846",
  "hold16849",
  "hold16852",
  "hold16855",
  "hold16858",
  "hold16861",
  "hold16864",
  "hold16867",
  "hold16870",
  "hold16873",
  "hold16876",
  "hold16879",
  "hold16882",
  "hold16885",
  "hold16888",
  "hold16891",
  "hold16894",
  "hold16897",
  "hold16900",
  "hold16901",
  "hold16903",
  "hold16906",
  "hold16909",
  "hold16912",
  "hold16915",
  "hold16918",
  "hold16921",
  "hold16924",
  "hold16927",
  "hold16930",
  "hold16933",
  "hold16936",
  "hold16939",
  "hold16942",
  "hold16943",
  "hold16945",
  "hold16948",
  "hold16951",
  "hold16954",
  "hold16957",
  "hold16960",
  "hold16963",
  "hold16965",
  "hold16969",
  "hold16971",
  "hold16973",
  "hold16975",
  "hold16977",
  "hold16979",
  "hold17372",
  "hold17374",
  "hold17376",
  "hold17378",
  "hold17380",
  "hold17384",
  "hold17385",
  "hold17387",
  "hold17388",
  "hold17392",
  "hold17393",
  "hold17398",
  "hold17399",
  "hold17407",
  "hold17444",
  "hold17445",
  "hold17447",
  "hold17448",
  "hold17451",
  "hold17453",
  "hold17454",
  "hold17455",
  "hold17456",
  "hold17457",
  "hold17459",
  "hold17460",
  "hold17462",
  "hold17463",
  "hold17465",
  "hold17466",
  "hold17467",
  "hold17468",
  "hold17469",
  "hold17470",
  "hold17586",
  "hold18128",
  "hold18129",
  "hold18130",
  "hold18131",
  "hold18133",
  "hold18134",
  "hold18135",
  "hold18136",
  "hold18137",
  "hold18138",
  "hold18139",
  "hold18140",
  "hold18141",
  "hold18142",
  "hold18143",
  "hold18145",
  "hold18146",
  "hold18147",
  "hold18148",
  "hold18150",
  "hold18153",
  "hold18156",
  "hold18157",
  "hold18158",
  "hold18160",
  "hold18162",
  "hold18163",
  "hold18165",
  "hold18168",
  "hold18169",
  "hold18174",
  "hold18175",
  "hold18176",
  "hold18177",
  "hold18178",
  "hold18183",
  "hold18184",
  "hold18186",
  "hold18189",
  "hold18192",
  "hold18193",
  "hold18195",
  "hold18198",
  "hold18201",
  "hold18204",
  "hold18207",
  "hold18209",
  "hold18210",
  "hold18213",
  "hold18214",
  "hold18216",
  "hold18217",
  "hold18222",
  "hold18225",
  "hold18227",
  "hold18228",
  "hold18241",
  "hold18242",
  "hold18243",
  "hold18244",
  "hold18245",
  "hold18247",
  "hold18248",
  "hold18255",
  "hold18256",
  "hold18261",
  "hold18265",
  "hold18268",
  "hold18269",
  "hold18270",
  "hold18275",
  "hold18276",
  "hold18277",
  "hold18278",
  "hold18282",
  "hold18283",
  "hold18284",
  "hold18563",
  "hold18676",
  "hold18678",
  "hold18682",
  "hold18683",
  "hold18691",
  "hold18692",
  "hold18694",
  "hold18696",
  "hold18698",
  "hold18700",
  "hold18706",
  "hold18708",
  "hold18710",
  "hold18712",
  "hold18714",
  "hold18718",
  "hold18726",
  "hold18730",
  "hold18732",
  "hold18734",
  "hold18735",
  "hold18754",
  "hold18755",
  "hold18756",
  "hold18757",
  "hold18762",
  "hold18763",
  "hold18764",
  "hold18766",
  "hold18768",
  "hold18769",
  "hold18774",
  "hold18775",
  "hold18778",
  "hold18780",
  "hold18782",
  "hold18786",
  "hold18788",
  "hold18789",
  "hold18790",
  "hold18791",
  "hold18796",
  "hold19072",
  "hold19159",
  "hold19373",
  "hold19443",
  "hold19450",
  "hold19554",
  "hold19628",
  "hold19673",
  "hold19696",
  "hold19704",
  "hold19887",
  "hold19889",
  "hold19892",
  "hold20848",
  "hold20850",
  "hold20852",
  "hold20854",
  "hold20856",
  "hold20862",
  "hold20864",
  "hold20868",
  "hold20870",
  "hold20872",
  "hold20876",
  "hold20878",
  "hold20880",
  "hold20882",
  "hold20884",
  "hold20888",
  "hold20890",
  "hold20892",
  "hold20894",
  "hold20898",
  "hold20900",
  "hold20902",
  "hold20908",
  "hold20910",
  "hold21245",
  "hold21257",
  "u_resp.credit_return[10]$_DFF_P__9845",
  "u_resp.credit_return[11]$_DFF_P__9841",
  "u_resp.credit_return[12]$_DFF_P__9843",
  "u_resp.credit_return[13]$_DFF_P__9842",
  "u_resp.credit_return[14]$_DFF_P__9844",
  "u_resp.credit_return[15]$_DFF_P__9847",
  "u_resp.credit_return[17]$_DFF_P__9840",
  "u_resp.credit_return[18]$_DFF_P__9838",
  "u_resp.credit_return[19]$_DFF_P__9839",
  "u_resp.credit_return[20]$_DFF_P__9835",
  "u_resp.credit_return[21]$_DFF_P__9836",
  "u_resp.credit_return[22]$_DFF_P__9833",
  "u_resp.credit_return[23]$_DFF_P__9834",
  "u_resp.credit_return[25]$_DFF_P__9846",
  "u_resp.credit_return[26]$_DFF_P__9851",
  "u_resp.credit_return[27]$_DFF_P__9850",
  "u_resp.credit_return[28]$_DFF_P__9849",
  "u_resp.credit_return[29]$_DFF_P__9848",
  "u_resp.credit_return[31]$_DFF_P__9852",
  "u_snoop_match.written_mask[24]$_DFF_P__9890",
  "u_snoop_match.written_mask[25]$_DFF_P__9905",
  "u_snoop_match.written_mask[26]$_DFF_P__9901",
  "u_snoop_match.written_mask[27]$_DFF_P__9876",
  "u_snoop_match.written_mask[28]$_DFF_P__9889",
  "u_snoop_match.written_mask[29]$_DFF_P__9907",
  "u_snoop_match.written_select[24]$_DFF_P__9892",
  "u_snoop_match.written_select[25]$_DFF_P__9888",
  "u_snoop_match.written_select[26]$_DFF_P__9885",
  "u_snoop_match.written_select[27]$_DFF_P__9887",
  "u_snoop_match.written_select[28]$_DFF_P__9893",
  "u_snoop_match.written_select[29]$_DFF_P__9894",
  "u_snoop_match.written_select[30]$_DFF_P__9886",
  "u_snoop_match.written_select[31]$_DFF_P__9891",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10293",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10295",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10296",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10299",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10301",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10302",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10304",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10307",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10308",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10311",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10313",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10314",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10316",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10317",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10319",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10320",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10323",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10325",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10326",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10328",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10329",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10331",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10332",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10334",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10335",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10337",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10338",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10340",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10341",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10343",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10344",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10346",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10347",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10349",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10350",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10352",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10353",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10355",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10356",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10358",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10359",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10361",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10362",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10364",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10365",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10367",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10368",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10370",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10372",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10374",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10376",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10378",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10380",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10382",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10384",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10386",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10388",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10390",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10392",
  "u_tx_fifo.g_slice[4].u_ram.u_macro_10394",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10421",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10423",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10424",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10426",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10427",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10430",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10432",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10433",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10435",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10436",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10438",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10439",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10441",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10442",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10444",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10445",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10447",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10448",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10450",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10451",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10453",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10454",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10456",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10457",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10459",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10460",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10462",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10463",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10465",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10466",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10468",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10469",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10471",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10472",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10474",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10475",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10477",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10478",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10480",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10481",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10483",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10484",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10486",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10487",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10490",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10492",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10493",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10495",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10496",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10498",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10500",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10502",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10504",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10506",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10508",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10510",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10514",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10516",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10518",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10520",
  "u_tx_fifo.g_slice[5].u_ram.u_macro_10522",
]
