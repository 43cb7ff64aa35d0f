# Written by eco/frozen_except.py from the record of eco/eco1.tcl; do not edit.
# The cells that functional ECO 1 removes from release 1.0's database.

[frozen]
reason = "the 1.0 gates of count_ok's next state and of the counter group's clock gate enable, which only the changed registers read, are removed; the new cones' gates take their place"
except = [
  "lane_slot[0].lane_unit.counters._0702_",
  "lane_slot[0].lane_unit.counters._0703_",
  "lane_slot[0].lane_unit.counters._0704_",
  "lane_slot[0].lane_unit.counters._0705_",
  "lane_slot[0].lane_unit.counters._0711_",
  "lane_slot[0].lane_unit.counters._0726_",
  "lane_slot[0].lane_unit.counters._0727_",
  "lane_slot[0].lane_unit.counters._0729_",
  "lane_slot[0].lane_unit.counters._0737_",
  "lane_slot[0].lane_unit.counters._0740_",
  "lane_slot[0].lane_unit.counters._0741_",
  "lane_slot[0].lane_unit.counters._0743_",
  "lane_slot[0].lane_unit.counters._0748_",
  "lane_slot[0].lane_unit.counters._0749_",
  "lane_slot[0].lane_unit.counters._0750_",
  "lane_slot[0].lane_unit.counters._0752_",
  "lane_slot[0].lane_unit.counters._0753_",
  "lane_slot[0].lane_unit.counters._0757_",
  "lane_slot[0].lane_unit.counters._0758_",
  "lane_slot[0].lane_unit.counters._0759_",
  "lane_slot[0].lane_unit.counters._0760_",
  "lane_slot[0].lane_unit.counters._0761_",
  "lane_slot[0].lane_unit.counters._0762_",
  "lane_slot[0].lane_unit.counters._0763_",
  "lane_slot[0].lane_unit.counters._0764_",
  "lane_slot[0].lane_unit.counters._0765_",
  "lane_slot[0].lane_unit.counters._0766_",
  "lane_slot[0].lane_unit.counters._0767_",
  "lane_slot[0].lane_unit.counters._0769_",
  "lane_slot[0].lane_unit.counters._0770_",
  "lane_slot[0].lane_unit.counters._0773_",
  "lane_slot[0].lane_unit.counters._0774_",
  "lane_slot[0].lane_unit.counters._0775_",
  "lane_slot[0].lane_unit.counters._0776_",
  "lane_slot[0].lane_unit.counters._0777_",
  "lane_slot[0].lane_unit.counters._1309_",
  "lane_slot[0].lane_unit.counters._1311_",
  "lane_slot[0].lane_unit.counters._1364_",
  "lane_slot[0].lane_unit.counters._1365_",
  "lane_slot[0].lane_unit.counters._1366_",
  "lane_slot[0].lane_unit.counters._1367_",
  "lane_slot[0].lane_unit.counters._1370_",
  "lane_slot[0].lane_unit.counters._1371_",
  "lane_slot[0].lane_unit.counters._1372_",
  "lane_slot[0].lane_unit.counters._1373_",
  "lane_slot[0].lane_unit.counters._1375_",
  "lane_slot[0].lane_unit.counters._1376_",
  "lane_slot[0].lane_unit.counters._1377_",
  "lane_slot[0].lane_unit.counters._1378_",
  "lane_slot[0].lane_unit.counters._1379_",
  "lane_slot[0].lane_unit.counters._1380_",
  "lane_slot[0].lane_unit.counters._1385_",
  "lane_slot[0].lane_unit.counters._1386_",
  "lane_slot[0].lane_unit.counters._1387_",
  "lane_slot[0].lane_unit.counters._1389_",
  "lane_slot[0].lane_unit.counters._1390_",
  "lane_slot[0].lane_unit.counters._1391_",
  "lane_slot[0].lane_unit.counters._1393_",
  "lane_slot[0].lane_unit.counters._1394_",
  "lane_slot[0].lane_unit.counters._1395_",
  "lane_slot[0].lane_unit.counters._1397_",
  "lane_slot[0].lane_unit.counters._1398_",
  "lane_slot[0].lane_unit.counters._1399_",
  "lane_slot[0].lane_unit.counters._1400_",
  "lane_slot[0].lane_unit.counters._1402_",
  "lane_slot[0].lane_unit.counters._1403_",
  "lane_slot[0].lane_unit.counters.place27804",
  "lane_slot[0].lane_unit.counters.place28274",
  "lane_slot[0].lane_unit.counters.place30309",
  "lane_slot[0].lane_unit.counters.place30310",
  "lane_slot[0].lane_unit.counters.place35982",
  "lane_slot[0].lane_unit.counters.place35983",
  "lane_slot[0].lane_unit.counters.place35984",
  "lane_slot[1].lane_unit.counters._0702_",
  "lane_slot[1].lane_unit.counters._0703_",
  "lane_slot[1].lane_unit.counters._0704_",
  "lane_slot[1].lane_unit.counters._0705_",
  "lane_slot[1].lane_unit.counters._0711_",
  "lane_slot[1].lane_unit.counters._0726_",
  "lane_slot[1].lane_unit.counters._0727_",
  "lane_slot[1].lane_unit.counters._0729_",
  "lane_slot[1].lane_unit.counters._0737_",
  "lane_slot[1].lane_unit.counters._0740_",
  "lane_slot[1].lane_unit.counters._0741_",
  "lane_slot[1].lane_unit.counters._0743_",
  "lane_slot[1].lane_unit.counters._0748_",
  "lane_slot[1].lane_unit.counters._0749_",
  "lane_slot[1].lane_unit.counters._0750_",
  "lane_slot[1].lane_unit.counters._0752_",
  "lane_slot[1].lane_unit.counters._0753_",
  "lane_slot[1].lane_unit.counters._0757_",
  "lane_slot[1].lane_unit.counters._0758_",
  "lane_slot[1].lane_unit.counters._0759_",
  "lane_slot[1].lane_unit.counters._0760_",
  "lane_slot[1].lane_unit.counters._0761_",
  "lane_slot[1].lane_unit.counters._0762_",
  "lane_slot[1].lane_unit.counters._0763_",
  "lane_slot[1].lane_unit.counters._0764_",
  "lane_slot[1].lane_unit.counters._0765_",
  "lane_slot[1].lane_unit.counters._0766_",
  "lane_slot[1].lane_unit.counters._0767_",
  "lane_slot[1].lane_unit.counters._0769_",
  "lane_slot[1].lane_unit.counters._0770_",
  "lane_slot[1].lane_unit.counters._0773_",
  "lane_slot[1].lane_unit.counters._0774_",
  "lane_slot[1].lane_unit.counters._0775_",
  "lane_slot[1].lane_unit.counters._0776_",
  "lane_slot[1].lane_unit.counters._0777_",
  "lane_slot[1].lane_unit.counters._1309_",
  "lane_slot[1].lane_unit.counters._1311_",
  "lane_slot[1].lane_unit.counters._1364_",
  "lane_slot[1].lane_unit.counters._1365_",
  "lane_slot[1].lane_unit.counters._1366_",
  "lane_slot[1].lane_unit.counters._1367_",
  "lane_slot[1].lane_unit.counters._1370_",
  "lane_slot[1].lane_unit.counters._1371_",
  "lane_slot[1].lane_unit.counters._1372_",
  "lane_slot[1].lane_unit.counters._1373_",
  "lane_slot[1].lane_unit.counters._1375_",
  "lane_slot[1].lane_unit.counters._1376_",
  "lane_slot[1].lane_unit.counters._1377_",
  "lane_slot[1].lane_unit.counters._1378_",
  "lane_slot[1].lane_unit.counters._1379_",
  "lane_slot[1].lane_unit.counters._1380_",
  "lane_slot[1].lane_unit.counters._1385_",
  "lane_slot[1].lane_unit.counters._1386_",
  "lane_slot[1].lane_unit.counters._1387_",
  "lane_slot[1].lane_unit.counters._1389_",
  "lane_slot[1].lane_unit.counters._1390_",
  "lane_slot[1].lane_unit.counters._1391_",
  "lane_slot[1].lane_unit.counters._1393_",
  "lane_slot[1].lane_unit.counters._1394_",
  "lane_slot[1].lane_unit.counters._1395_",
  "lane_slot[1].lane_unit.counters._1397_",
  "lane_slot[1].lane_unit.counters._1398_",
  "lane_slot[1].lane_unit.counters._1399_",
  "lane_slot[1].lane_unit.counters._1400_",
  "lane_slot[1].lane_unit.counters._1402_",
  "lane_slot[1].lane_unit.counters._1403_",
  "lane_slot[1].lane_unit.counters.place27774",
  "lane_slot[1].lane_unit.counters.place28158",
  "lane_slot[1].lane_unit.counters.place30253",
  "lane_slot[1].lane_unit.counters.place30254",
  "lane_slot[1].lane_unit.counters.place35386",
  "lane_slot[1].lane_unit.counters.place35387",
  "lane_slot[2].lane_unit.counters._0702_",
  "lane_slot[2].lane_unit.counters._0703_",
  "lane_slot[2].lane_unit.counters._0704_",
  "lane_slot[2].lane_unit.counters._0705_",
  "lane_slot[2].lane_unit.counters._0711_",
  "lane_slot[2].lane_unit.counters._0726_",
  "lane_slot[2].lane_unit.counters._0727_",
  "lane_slot[2].lane_unit.counters._0729_",
  "lane_slot[2].lane_unit.counters._0737_",
  "lane_slot[2].lane_unit.counters._0740_",
  "lane_slot[2].lane_unit.counters._0741_",
  "lane_slot[2].lane_unit.counters._0743_",
  "lane_slot[2].lane_unit.counters._0748_",
  "lane_slot[2].lane_unit.counters._0749_",
  "lane_slot[2].lane_unit.counters._0750_",
  "lane_slot[2].lane_unit.counters._0752_",
  "lane_slot[2].lane_unit.counters._0753_",
  "lane_slot[2].lane_unit.counters._0757_",
  "lane_slot[2].lane_unit.counters._0758_",
  "lane_slot[2].lane_unit.counters._0759_",
  "lane_slot[2].lane_unit.counters._0760_",
  "lane_slot[2].lane_unit.counters._0761_",
  "lane_slot[2].lane_unit.counters._0762_",
  "lane_slot[2].lane_unit.counters._0763_",
  "lane_slot[2].lane_unit.counters._0764_",
  "lane_slot[2].lane_unit.counters._0765_",
  "lane_slot[2].lane_unit.counters._0766_",
  "lane_slot[2].lane_unit.counters._0767_",
  "lane_slot[2].lane_unit.counters._0769_",
  "lane_slot[2].lane_unit.counters._0770_",
  "lane_slot[2].lane_unit.counters._0773_",
  "lane_slot[2].lane_unit.counters._0774_",
  "lane_slot[2].lane_unit.counters._0775_",
  "lane_slot[2].lane_unit.counters._0776_",
  "lane_slot[2].lane_unit.counters._0777_",
  "lane_slot[2].lane_unit.counters._1309_",
  "lane_slot[2].lane_unit.counters._1311_",
  "lane_slot[2].lane_unit.counters._1364_",
  "lane_slot[2].lane_unit.counters._1365_",
  "lane_slot[2].lane_unit.counters._1366_",
  "lane_slot[2].lane_unit.counters._1367_",
  "lane_slot[2].lane_unit.counters._1370_",
  "lane_slot[2].lane_unit.counters._1371_",
  "lane_slot[2].lane_unit.counters._1372_",
  "lane_slot[2].lane_unit.counters._1373_",
  "lane_slot[2].lane_unit.counters._1375_",
  "lane_slot[2].lane_unit.counters._1376_",
  "lane_slot[2].lane_unit.counters._1377_",
  "lane_slot[2].lane_unit.counters._1378_",
  "lane_slot[2].lane_unit.counters._1379_",
  "lane_slot[2].lane_unit.counters._1380_",
  "lane_slot[2].lane_unit.counters._1385_",
  "lane_slot[2].lane_unit.counters._1386_",
  "lane_slot[2].lane_unit.counters._1387_",
  "lane_slot[2].lane_unit.counters._1389_",
  "lane_slot[2].lane_unit.counters._1390_",
  "lane_slot[2].lane_unit.counters._1391_",
  "lane_slot[2].lane_unit.counters._1393_",
  "lane_slot[2].lane_unit.counters._1394_",
  "lane_slot[2].lane_unit.counters._1395_",
  "lane_slot[2].lane_unit.counters._1397_",
  "lane_slot[2].lane_unit.counters._1398_",
  "lane_slot[2].lane_unit.counters._1399_",
  "lane_slot[2].lane_unit.counters._1400_",
  "lane_slot[2].lane_unit.counters._1402_",
  "lane_slot[2].lane_unit.counters._1403_",
  "lane_slot[2].lane_unit.counters.place27699",
  "lane_slot[2].lane_unit.counters.place28049",
  "lane_slot[2].lane_unit.counters.place30191",
  "lane_slot[2].lane_unit.counters.place34784",
  "lane_slot[2].lane_unit.counters.place34785",
  "lane_slot[2].lane_unit.counters.place34786",
  "lane_slot[3].lane_unit.counters._0702_",
  "lane_slot[3].lane_unit.counters._0703_",
  "lane_slot[3].lane_unit.counters._0704_",
  "lane_slot[3].lane_unit.counters._0705_",
  "lane_slot[3].lane_unit.counters._0711_",
  "lane_slot[3].lane_unit.counters._0726_",
  "lane_slot[3].lane_unit.counters._0727_",
  "lane_slot[3].lane_unit.counters._0729_",
  "lane_slot[3].lane_unit.counters._0737_",
  "lane_slot[3].lane_unit.counters._0740_",
  "lane_slot[3].lane_unit.counters._0741_",
  "lane_slot[3].lane_unit.counters._0743_",
  "lane_slot[3].lane_unit.counters._0748_",
  "lane_slot[3].lane_unit.counters._0749_",
  "lane_slot[3].lane_unit.counters._0750_",
  "lane_slot[3].lane_unit.counters._0752_",
  "lane_slot[3].lane_unit.counters._0753_",
  "lane_slot[3].lane_unit.counters._0757_",
  "lane_slot[3].lane_unit.counters._0758_",
  "lane_slot[3].lane_unit.counters._0759_",
  "lane_slot[3].lane_unit.counters._0760_",
  "lane_slot[3].lane_unit.counters._0761_",
  "lane_slot[3].lane_unit.counters._0762_",
  "lane_slot[3].lane_unit.counters._0763_",
  "lane_slot[3].lane_unit.counters._0764_",
  "lane_slot[3].lane_unit.counters._0765_",
  "lane_slot[3].lane_unit.counters._0766_",
  "lane_slot[3].lane_unit.counters._0767_",
  "lane_slot[3].lane_unit.counters._0769_",
  "lane_slot[3].lane_unit.counters._0770_",
  "lane_slot[3].lane_unit.counters._0773_",
  "lane_slot[3].lane_unit.counters._0774_",
  "lane_slot[3].lane_unit.counters._0775_",
  "lane_slot[3].lane_unit.counters._0776_",
  "lane_slot[3].lane_unit.counters._0777_",
  "lane_slot[3].lane_unit.counters._1309_",
  "lane_slot[3].lane_unit.counters._1311_",
  "lane_slot[3].lane_unit.counters._1364_",
  "lane_slot[3].lane_unit.counters._1365_",
  "lane_slot[3].lane_unit.counters._1366_",
  "lane_slot[3].lane_unit.counters._1367_",
  "lane_slot[3].lane_unit.counters._1370_",
  "lane_slot[3].lane_unit.counters._1371_",
  "lane_slot[3].lane_unit.counters._1372_",
  "lane_slot[3].lane_unit.counters._1373_",
  "lane_slot[3].lane_unit.counters._1375_",
  "lane_slot[3].lane_unit.counters._1376_",
  "lane_slot[3].lane_unit.counters._1377_",
  "lane_slot[3].lane_unit.counters._1378_",
  "lane_slot[3].lane_unit.counters._1379_",
  "lane_slot[3].lane_unit.counters._1380_",
  "lane_slot[3].lane_unit.counters._1385_",
  "lane_slot[3].lane_unit.counters._1386_",
  "lane_slot[3].lane_unit.counters._1387_",
  "lane_slot[3].lane_unit.counters._1389_",
  "lane_slot[3].lane_unit.counters._1390_",
  "lane_slot[3].lane_unit.counters._1391_",
  "lane_slot[3].lane_unit.counters._1393_",
  "lane_slot[3].lane_unit.counters._1394_",
  "lane_slot[3].lane_unit.counters._1395_",
  "lane_slot[3].lane_unit.counters._1397_",
  "lane_slot[3].lane_unit.counters._1398_",
  "lane_slot[3].lane_unit.counters._1399_",
  "lane_slot[3].lane_unit.counters._1400_",
  "lane_slot[3].lane_unit.counters._1402_",
  "lane_slot[3].lane_unit.counters._1403_",
  "lane_slot[3].lane_unit.counters.place27645",
  "lane_slot[3].lane_unit.counters.place27949",
  "lane_slot[3].lane_unit.counters.place30128",
  "lane_slot[3].lane_unit.counters.place34160",
  "lane_slot[3].lane_unit.counters.place34161",
  "lane_slot[3].lane_unit.counters.place34162",
]
