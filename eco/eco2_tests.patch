--- a/tb/ibt_tb.sv
+++ b/tb/ibt_tb.sv
@@ -9,7 +9,7 @@
 
   real period_ns = 8.333;
   real ring_period_ns = 80.0;
-  real watchdog_us = 4000.0;
+  real watchdog_us = 8000.0;
   string test_name = "workload";
   ibt_tests tests;
 
--- a/tb/ibt_tb_pkg.sv
+++ b/tb/ibt_tb_pkg.sv
@@ -260,6 +260,7 @@
     int trigger_epoch_seen [4];
     int trigger_window [4][$];
     int trigger_inserted [4];
+    bit trigger_exceeded [4];
     int fired_count [4];
 
     int image [2048];
@@ -584,6 +585,7 @@
       int peak = 0;
       int peak_index = 0;
       bit fired = 0;
+      bit exceeded = 0;
       string where = $sformatf("boundary %0d %s band %0d", slot.boundary, slot.interval ? "long" : "short", b);
 
       // Assign the interval's events in the order they were accepted
@@ -642,15 +644,20 @@
         trigger_window[trigger].delete();
         trigger_inserted[trigger] = 0;
         trigger_epoch_seen[trigger] = slot.rate_epoch;
+        trigger_exceeded[trigger] = 0;
       end
       if (slot.rate_enable && slot.complete) begin
         if (trigger_inserted[trigger] >= WINDOW)
-          fired = longint'(count) > ((trimmed_sum(trigger) * longint'(slot.scale)) >> 12);
+          exceeded = longint'(count) > ((trimmed_sum(trigger) * longint'(slot.scale)) >> 12);
         trigger_window[trigger].push_back(count);
         if (trigger_window[trigger].size() > WINDOW)
           void'(trigger_window[trigger].pop_front());
         trigger_inserted[trigger]++;
       end
+
+      // Fire on the second of two compared bins over the limit
+      fired = exceeded && trigger_exceeded[trigger];
+      trigger_exceeded[trigger] = exceeded;
       if (fired)
         fired_count[trigger]++;
 
--- a/tb/ibt_tb_tests.sv
+++ b/tb/ibt_tb_tests.sv
@@ -1000,10 +1000,13 @@
       foreach (fired_before[i])
         tb_check(model.fired_count[i] == 0, $sformatf("trigger %0d expected to stay unarmed", i));
 
-      progress("armed: an ordinary bin, then a bright one");
+      progress("armed: an ordinary bin, a bright one alone, then two bright ones");
       rate_bin(4, 4);
       rate_bin(9, 9);
       rate_bin(4, 4);
+      rate_bin(9, 9);
+      rate_bin(9, 9);
+      rate_bin(4, 4);
       foreach (fired_before[i]) begin
         tb_check(model.fired_count[i] == 1, $sformatf("trigger %0d expected to fire once", i));
         fired_before[i] = model.fired_count[i];
--- a/tb/vector_cases.txt
+++ b/tb/vector_cases.txt
@@ -2,3 +2,4 @@
 window
 significance
 rate
+consecutive
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -142,6 +142,13 @@
 ``ibt_fullscale_tb`` (``+test=fullscale``), because 65,535 sweeps into one pixel would take 16.8 million
 cycles.
 
+``consecutive`` is the case of the second ECO, written by ``model/gen_eco_cases.py --level 2``, with the
+expected reports of ``rate`` that change at that level. Every boundary is long, so all four triggers
+close a bin at each tick. After the warm-up, band 0 has a lone bin over the limit, a pair that fires, a
+bin over the limit, a paused bin and two more, of which only the second fires. In band 1 triggers 1 and 3
+are disabled and enabled after a bin over the limit, warm up again, and fire only on the second of two bins
+over the limit after that.
+
 ``threshold.hex`` holds the cases of the threshold unit's own bench (``tests/unit/threshold_tb.sv``),
 written by ``model/gen_unit_cases.py``. Each line gives the event counts, the open fractions and
 significances of both bands, and the four expected thresholds T16.
--- /dev/null
+++ b/tests/cases/consecutive.expect
@@ -0,0 +1,291 @@
+// Hortensia-IBT model vectors, case consecutive: rate triggers on two consecutive compared bins, a lone bin, a paused bin and a re-armed trigger
+// Written by model/gen_eco_cases.py --level 2 (seed 22). Regenerate, do not edit.
+4000000084000002
+6000000084000002
+5000000080000002
+7000000080000002
+4000000082000002
+6000000082000002
+50000000C5000003
+70000000C5000003
+4000000088000002
+6000000088000002
+5000000083000002
+7000000083000002
+4000000082000002
+6000000082000002
+5000000082000002
+7000000082000002
+40000000CB000003
+60000000CB000003
+5000000080000002
+7000000080000002
+40000000D3000003
+60000000D3000003
+500000008F000002
+700000008F000002
+4000000081000002
+6000000081000002
+5000000081000002
+7000000081000002
+4000000081000002
+6000000081000002
+50000000C0000003
+70000000C0000003
+40000000C0000003
+60000000C0000003
+5000000081000002
+7000000081000002
+40000000DF000003
+60000000DF000003
+5000000082000002
+7000000082000002
+4000000082000002
+6000000082000002
+5000000080000002
+7000000080000002
+4000000085000002
+6000000085000002
+50000000C7000003
+70000000C7000003
+40000000C2000003
+60000000C2000003
+50000000E4000003
+70000000E4000003
+4000000082000002
+6000000082000002
+5000000080000002
+7000000080000002
+40000000C1000003
+60000000C1000003
+5000000082000002
+7000000082000002
+4000000081000002
+6000000081000002
+50000000C1000003
+70000000C1000003
+400000008B000002
+600000008B000002
+5000000080000002
+7000000080000002
+4000000080000002
+6000000080000002
+50000000C6000003
+70000000C6000003
+40000000C1000003
+60000000C1000003
+50000000C0000003
+70000000C0000003
+40000000C9000003
+60000000C9000003
+5000000082000002
+7000000082000002
+40000000C4000003
+60000000C4000003
+50000000C3000003
+70000000C3000003
+400000008A000002
+600000008A000002
+5000000080000002
+7000000080000002
+40000000C7000003
+60000000C7000003
+5000000081000002
+7000000081000002
+40000000D2000003
+60000000D2000003
+50000000C9000003
+70000000C9000003
+4000000080000002
+6000000080000002
+50000000C1000003
+70000000C1000003
+4000000080000002
+6000000080000002
+50000000C1000003
+70000000C1000003
+40000000C9000003
+60000000C9000003
+50000000C6000003
+70000000C6000003
+40000000C8000003
+60000000C8000003
+5000000084000002
+7000000084000002
+40000000C8000003
+60000000C8000003
+50000000C6000003
+70000000C6000003
+40000000C7000003
+60000000C7000003
+500000008F000002
+700000008F000002
+4000000081000002
+6000000081000002
+50000000C4000003
+70000000C4000003
+40000000C4000003
+60000000C4000003
+5000000080000002
+7000000080000002
+4000000083000002
+6000000083000002
+50000000C3000003
+70000000C3000003
+40000001C4000007
+60000001C4000007
+50000001F6000007
+70000001F6000007
+4000000085000002
+6000000085000002
+58000001E4180007
+78000001E4180007
+40000001E2080007
+60000001E2080007
+50000000C1000003
+70000000C1000003
+48000001E0180007
+68000001E0180007
+50000001C7000007
+70000001C7000007
+4000000082000002
+6000000082000002
+50000000C6000003
+70000000C6000003
+40000001D8000007
+60000001D8000007
+5000000085000002
+7000000085000002
+40000001D5000007
+60000001D5000007
+50000000C2000003
+70000000C2000003
+40000001D1080007
+60000001D1080007
+5000000080000002
+7000000080000002
+48000001CE000007
+68000001CE000007
+50000000C0000003
+70000000C0000003
+4000000084000002
+6000000084000002
+5000000080000002
+7000000080000002
+4000000081000002
+6000000081000002
+5000000085000002
+7000000085000002
+4000000085000002
+6000000085000002
+5000000081000002
+7000000081000002
+4000000085000002
+6000000085000002
+5000000080000002
+7000000080000002
+40000000C1000003
+60000000C1000003
+5000000083000002
+7000000083000002
+40000000CC000003
+60000000CC000003
+50000000C5000003
+70000000C5000003
+40000000C0000003
+60000000C0000003
+5000000084000002
+7000000084000002
+40000000C5000003
+60000000C5000003
+5000000086000002
+7000000086000002
+40000000C6000003
+60000000C6000003
+5000000081000002
+7000000081000002
+40000000D8000003
+60000000D8000003
+5000000086000002
+7000000086000002
+40000000D2000003
+60000000D2000003
+50000000CE000003
+70000000CE000003
+4000000084000002
+6000000084000002
+5000000084000002
+7000000084000002
+4000000080000002
+6000000080000002
+50000000C1000003
+70000000C1000003
+40000000CC000003
+60000000CC000003
+50000000CA000003
+70000000CA000003
+4000000080000002
+6000000080000002
+5000000086000002
+7000000086000002
+4000000083000002
+6000000083000002
+50000000C1000003
+70000000C1000003
+40000000D7000003
+60000000D7000003
+5000000081000002
+7000000081000002
+4000000082000002
+6000000082000002
+50000000C1000003
+70000000C1000003
+40000000CD000003
+60000000CD000003
+50000000C1000003
+70000000C1000003
+40000000C4000003
+60000000C4000003
+5000000081000002
+7000000081000002
+40000000C5000003
+60000000C5000003
+5000000080000002
+7000000080000002
+40000000C7000003
+60000000C7000003
+5000000089000002
+7000000089000002
+40000000CC000003
+60000000CC000003
+50000000C1000003
+70000000C1000003
+4000000082000002
+6000000082000002
+50000000C1000003
+70000000C1000003
+4000000082000002
+6000000082000002
+5000000080000002
+7000000080000002
+40000000C5000003
+60000000C5000003
+500000008B000002
+700000008B000002
+40000000C2000003
+60000000C2000003
+50000000D1000003
+70000000D1000003
+40000000C3000003
+60000000C3000003
+50000001F6000007
+70000001F6000007
+40000000C4000003
+60000000C4000003
+50000001EF380007
+70000001EF380007
+40000000D2000003
+60000000D2000003
+58000001DA180007
+78000001DA180007
+FFFFFFFFFFFFFFFF
--- /dev/null
+++ b/tests/cases/consecutive.stim
@@ -0,0 +1,575 @@
+// Hortensia-IBT model vectors, case consecutive: rate triggers on two consecutive compared bins, a lone bin, a paused bin and a re-armed trigger
+// Written by model/gen_eco_cases.py --level 2 (seed 22). Regenerate, do not edit.
+010000010000000000000000
+02000000E848F808F54D35BF
+020000013E1C26D323EF323E
+020000029CF342CA060BB525
+0200000372775666FFA64239
+02000004B3B3406C2F2B3F2C
+02000005BD55FCAD1EDF1F1E
+02000006E0ED9827A6C38AD2
+02000007CAE64FA6587C2E15
+0200000814646E57E3B99C58
+0200000944EE9BD73B53690A
+0200000A0CB69AB7F5A0D02E
+0200000BF9E20AA751C7987E
+0200000C2DDBD20899E47610
+0200000D8D4FC201EE9D4B09
+0200000EBBAE4D5FAF6D3939
+0200000F6E15336BEC816103
+02000010E232A3DAB54705E4
+0200001193BFBB8B0C6695FF
+0200001205752205E1A14B1B
+020000134393B3A296ED2156
+020000146BE8A4D74F88CDA7
+020000152E37499E30AC8B56
+020000161C8FB400D98D0C6C
+0200001787E54B499533F249
+02000018BA983107F0200A77
+02000019FBA8A80EC621BA26
+0200001AF3427D74F610AE8C
+0200001B0FA8F64290F9E229
+0200001C539129DEB2C9612D
+0200001D55B650D19CC14E74
+0200001E2F3835FA422737A3
+0200001F64A75371F4EB6820
+02000020E69660C34FFE307A
+02000021DEE6EA94C7F6CC42
+02000022F4C0C5F7F462EA71
+0200002383EA22E7A69FCFF2
+02000024478F02262468C08F
+02000025454649D7D3420229
+02000026B11F86FDAAE15479
+020000276E91A2A32F5E04E2
+0200002857A8B8930C937690
+02000029E6B6AB9E88252173
+0200002A6B5CE807084279A7
+0200002B4067DA30ECD21A06
+0200002C48C63E18819B8BB4
+0200002DE1DA5FFC846E893E
+0200002E65B3826868D132FA
+0200002FECA9C6D0A93748E4
+020000302F52D9FEEA9D5B1A
+02000031903295ED4EABA035
+0200003265AFC9A55FAFF222
+020000330673B6899524DF28
+0200003493561CA94C1D10FB
+020000358FB18F9D987B8063
+0200003686F2515A8B09F22C
+02000037C1EE8E466EF802A4
+02000038E6328B8BAC594E8D
+020000396D664ECB873AC894
+0200003A172F7E96168E5764
+0200003B7198AE0CFF1995D8
+0200003C193BF4905B0F2264
+0200003DC7FE874F6E87C7AD
+0200003E0EDCF376671E1BA7
+0200003FD757B49DEDF3FC97
+01000002000000000FFF0000
+010000030000000000000800
+010000040000000000508000
+010000050000000000508000
+01000006000000000000012C
+01000007000000000000012C
+01000008000000000000012C
+01000009000000000000012C
+010000010000000000000000
+0100000100000000000000F1
+0300001D000000006140F717
+0300001800000000B17A81D1
+030000160000000063812E20
+030000220000000045933A1A
+040005000000000000000001
+03000002000000003FF4572B
+0300001200000000F3D21B49
+03000016000000003A13D209
+0300000B00000000B08AE431
+0300000A00000000DE25AC15
+040008250000000000000001
+0300000D0000000083E22C5C
+03000001000000008CCF093C
+0300000D00000000CED3C378
+03000021000000005C579AC1
+040007250000000000000001
+0300000300000000D7A81E7F
+0300000E000000003A3217DC
+0300002400000000517A321D
+0300000100000000FD48F415
+0400072B0000000000000001
+0300000E00000000E37478B5
+0300001500000000840C2737
+03000006000000005AF8EDB2
+030000200000000085884A8E
+030000210000000052CFDD64
+040007FA0000000000000001
+030000150000000027063D69
+0300000A00000000286C26AD
+0300000F0000000019364D1D
+03000017000000000280B23A
+030000200000000018932724
+040007FF0000000000000001
+0300001400000000D2AA4FF0
+030000030000000076890001
+0300000F000000007C73C5DA
+0300001400000000983A1C39
+040007270000000000000001
+0300001200000000D73B5447
+03000019000000009DF747C1
+0300002700000000BC4EDBE6
+03000011000000006CA41BA5
+0300000F000000009D1E3A19
+040007F20000000000000001
+030000140000000057123759
+03000015000000006B143BD4
+0300002500000000EB618ECA
+0300001D00000000E2E6AC92
+030000000000000028E4F3AF
+040007F90000000000000001
+03000008000000000949B513
+0300000F0000000066BCBCE5
+03000023000000005B2E711C
+0300001B0000000085B7D073
+03000021000000008A417934
+040007EE0000000000000001
+030000070000000076CD4CBF
+03000008000000004459DB4D
+030000060000000041CCAC42
+0300000600000000BE106604
+040007460000000000000001
+030000200000000050D85CBD
+0300000700000000F1459F6D
+0300000500000000839E6CA6
+0300002400000000A5C5C17C
+03000003000000003EF23C05
+040008110000000000000001
+0300000200000000AE34B173
+0300001400000000CCC0F761
+0300001600000000255E2FE7
+0300000000000000E70D9425
+03000017000000000FCC706C
+0300001200000000395909FF
+040009120000000000000001
+03000019000000005FB79654
+030000040000000008E62C85
+0300001A00000000FA29D537
+03000016000000008AF9EE29
+040007140000000000000001
+0300000900000000262B9B79
+0300000000000000EBC6100C
+0300000D000000004E716BB7
+0300000100000000FCFB3271
+030000070000000076CD4257
+040008460000000000000001
+0300000700000000B1083644
+030000070000000095FB5AB2
+0300001100000000227C911C
+0300000E0000000065B4424F
+030000140000000081023BDD
+040008230000000000000001
+03000007000000003F42F389
+03000000000000000BEED8D3
+030000210000000045F596A4
+03000010000000001695122B
+040007290000000000000001
+0300001100000000A4520D28
+03000001000000000E7C12C5
+0300000600000000B74322BB
+0300000700000000FEDC7E6C
+0300000F0000000044C9721C
+040008360000000000000001
+03000017000000008898FD7A
+0300001600000000A25D3519
+0300000B0000000033E50BFF
+0300000F0000000059EDC94F
+0300000500000000BFBF8EE4
+0300002100000000E4AB51E9
+040008FA0000000000000001
+0300000900000000E26E2931
+0300002600000000CB2D6A7C
+0300001E00000000BFF3F974
+0300001E000000009CCBBDEE
+0300000100000000B05F7B5E
+040007F80000000000000001
+0300000D000000001B15CFF7
+0300000D00000000B5A1A90B
+03000010000000001AF2D80D
+0300000500000000D5142505
+03000004000000003E6139BA
+0300001900000000A982F77A
+0400091B0000000000000001
+030000220000000074D53E91
+03000012000000005E2E62AC
+0300000300000000D2DC3A73
+0300001200000000B728B07F
+040007180000000000000001
+0300000900000000433B290C
+03000013000000002FD4054F
+0300002200000000E5A95A11
+0300000A0000000008E76882
+03000005000000000B29C5E6
+040008170000000000000001
+030000230000000022B4FF93
+030000100000000017199CCC
+030000020000000033F2E77A
+03000015000000009964534A
+0300000C000000006BC174F9
+0300001A00000000376DBBCA
+040008F70000000000000001
+03000019000000009B97FD43
+030000130000000077454971
+0300001E000000003F7CAC77
+0300001F00000000F42818D3
+030000250000000035F2D94B
+040007D60000000000000001
+0300002700000000D9BAE0E4
+030000030000000095EF4C61
+030000150000000015452A16
+0300000E00000000C0B2E2C3
+03000010000000000B7B2D7E
+040008070000000000000001
+030000200000000051783380
+0300002000000000A6E44355
+0300001C0000000004EE4B6E
+03000018000000008FE33061
+0300002100000000FDB187DA
+030000080000000055508486
+040008CA0000000000000001
+03000003000000007FB68DAF
+0300002600000000CC94F7A4
+03000010000000003640075D
+030000060000000021E7C9D7
+03000019000000002164FD7E
+0400080C0000000000000001
+03000001000000000FE9FA4B
+03000000000000004631A2B7
+0300000100000000864E7FBD
+0300001D000000001456620A
+0300001B00000000FA9B2C7C
+0300001C0000000019442B82
+040009110000000000000001
+0300002100000000FA0ACF77
+0300000D00000000715C4DDD
+030000010000000016989D9C
+0300000E0000000044661205
+03000019000000009801BCF8
+0400080E0000000000000001
+0300000000000000839BCDEB
+0300001C000000006CD0B3ED
+0300000300000000A778BFE1
+03000009000000007D024171
+0300000A000000003EC970A8
+040008320000000000000001
+0300000800000000AD404A29
+030000220000000021627B03
+0300001F00000000F9198888
+0300001E000000007D8FB651
+0300001F00000000BCF4EE0A
+040007DE0000000000000001
+03000023000000004F8A0054
+0300001C000000004BF270D8
+030000150000000013D0011B
+0300000F00000000D79BD818
+0300000700000000D66CBD1E
+040007FA0000000000000001
+0300000100000000674ED11A
+0300002600000000E9DB8B6A
+0300000B000000002A8BA9AC
+0300001B000000001C8E426A
+0300001D000000000F13383C
+03000002000000004376322A
+0300000E000000002E97879C
+0300001700000000DA991170
+0300000000000000EF2E72A0
+0300000300000000D19E2508
+0300000E00000000DC38C7C1
+0300001B00000000D9265743
+03000006000000008AEC3D58
+0300000700000000620F61CD
+040010B50000000000000001
+030000110000000056B8FA58
+03000012000000002CFB9A34
+03000001000000009C178D28
+0300002400000000DE57D60A
+0300000A00000000538016B5
+0300001900000000137FF74D
+030000020000000046283FE9
+0300001F000000003B9B6244
+0300000800000000351C2DCF
+04000BDC0000000000000001
+0300001B00000000C2388759
+0300001400000000608DBC51
+0300001700000000EBE5AD45
+0300002200000000F73AD7C5
+03000002000000006349D032
+0300001900000000C2186C9B
+0300001C000000008E048945
+0300002200000000F3E2BB0F
+03000016000000005868B900
+03000002000000000A613CA8
+04000C9A0000000000000001
+03000012000000000C2BC036
+0300001B000000000AA635B7
+0300000F00000000FB592163
+0300000600000000DD2AB9FD
+0300000A000000005F092BF7
+030000180000000013D870B7
+0300001700000000C018D124
+0300001700000000E815593C
+0300000900000000761338A2
+0300000F00000000B02C048C
+0300000200000000ED9446C0
+030000170000000005870A93
+03000017000000002B50E800
+0300000300000000F7A3C417
+040010A20000000000000001
+050002BC0000000000000000
+010000010000000000000051
+0100000100000000000000F1
+03000017000000006C905FBD
+030000240000000052977072
+0300002700000000D05E779C
+0300000200000000E4A5F7CB
+0300000400000000046A4D30
+040006020000000000000001
+0300000400000000262593AD
+0300000100000000AD2A95A5
+0300002300000000E8A9B966
+0300000A00000000DA8ECD23
+0300001B000000002F8FE2F5
+0300001A00000000822DF24E
+0300002200000000DE9BFF0C
+03000004000000000BEC5E89
+03000012000000003BD2C201
+04000BD10000000000000001
+0300000500000000110372DD
+0300000200000000E25E80BB
+0300001D000000008E4A1FAD
+0300001100000000224B1400
+0300001900000000DE9FA36B
+0300000C00000000C194F51C
+0300001B000000005B46AB42
+0300002300000000D62A36E8
+0300000300000000A78C1093
+030000160000000099A92A12
+05000BD60000000000000000
+0100000100000000000000F0
+0300002600000000FDEFB2D1
+050000590000000000000000
+0100000100000000000000F1
+0400019B0000000000000001
+030000120000000096574E1F
+0300002300000000B7C02BDF
+03000010000000009A4F1190
+0300001900000000FB08B1C7
+030000230000000010411149
+03000002000000001D687B58
+03000003000000005DAB6DA7
+0300000C00000000C84B541A
+030000210000000018F38DC5
+04000BBD0000000000000001
+0300000200000000BE83F98A
+03000010000000008DD63F65
+0300002700000000E8FDC7D0
+0300001A00000000C16AEFA5
+03000025000000002A8E8034
+03000024000000003B444655
+0300000E00000000FE6EAC47
+0300002700000000218D24AA
+0300001B00000000450073A9
+0300001A00000000C83503A5
+04000C6D0000000000000001
+0300002600000000C4B1A251
+0300002300000000D82250EE
+0300000A0000000044FBCB3C
+0300002300000000892C4BA8
+040006EB0000000000000001
+0300001D000000002A307867
+03000026000000000B17FCE3
+03000027000000008208ADFE
+0300002500000000B30708EC
+040006D20000000000000001
+0300002300000000BB2910AC
+0300001F000000002C121950
+03000000000000008A8420E9
+03000026000000002956C73C
+040006F90000000000000001
+0300001F00000000A1B5A730
+030000210000000031163D92
+0300001E00000000946E27DB
+03000023000000003880EDCF
+040006E00000000000000001
+0300002700000000D4B7B6D9
+030000000000000057AE8CE3
+0300000C00000000982E2D96
+0300000200000000EF1325AA
+030000070000000053E0C3C5
+040008280000000000000001
+0300001D0000000069FBEFAE
+0300000600000000EBB68991
+0300001C0000000094467E6F
+030000200000000099012292
+0300002700000000917D018E
+0300002100000000E6C4B845
+040008C00000000000000001
+0300001300000000D1EAA002
+0300002700000000D7A8C7AA
+030000100000000054721042
+0300000900000000BDA92AAF
+030000020000000031D19670
+0400080F0000000000000001
+03000002000000004F548AD7
+0300001C000000000A06E41B
+0300001800000000F8860548
+0300000C00000000D1E4E7C0
+0300001200000000C07F8329
+040008100000000000000001
+03000024000000005D28DC59
+03000006000000003B38D0DA
+03000017000000001DCE1107
+030000260000000098FDDA89
+0300001A00000000DCC19416
+040007E30000000000000001
+0300000D00000000C05DD28F
+0300000700000000975FB281
+03000027000000005E6F2002
+030000060000000011490F53
+0300001E0000000062C9ED19
+040008050000000000000001
+03000027000000002CF29566
+0300002200000000F578FC3C
+0300000800000000B1DCD225
+03000013000000000F211760
+030000050000000097269A88
+0300001400000000ACAC7713
+040008EA0000000000000001
+03000022000000007FC55CE2
+0300000200000000821EEDC3
+0300000500000000817B264D
+03000010000000007866F201
+040007280000000000000001
+030000260000000070574ECB
+030000020000000004012394
+0300000600000000D27EFE2E
+0300000300000000E016DB7F
+03000015000000005D66CB45
+0400081E0000000000000001
+03000008000000006BC89F71
+0300001500000000DB81D92D
+0300002600000000011AAA9E
+0300000D00000000E728CC1B
+0300000B0000000057FF81F2
+0300001B000000003313D8B9
+040008F10000000000000001
+0300000E00000000E6D438F0
+030000260000000040AF949B
+0300000800000000F1CA5D6B
+0300001800000000C514DE86
+0400070D0000000000000001
+030000260000000062543532
+0300001200000000A33FFF5A
+03000026000000006A5872BE
+0300001100000000D2C1BB65
+0300001800000000CCEE0250
+040007DD0000000000000001
+0300001E0000000046120B6D
+0300002200000000D3E16E5C
+0300002600000000FD83686E
+03000000000000004F37EC4E
+0300000200000000A30A06DC
+040007FC0000000000000001
+0300002100000000EBA6B32E
+0300000C0000000081152F81
+0300000F00000000285FCC98
+0300000C00000000F5A13BBD
+0300000900000000FF1CC2AC
+040008130000000000000001
+0300000B00000000E16FEC40
+0300001600000000B3FCB968
+0300001F000000009B07673E
+0300001A00000000AFD38ABE
+030000020000000099A76A87
+0300000900000000A9BE8733
+040009020000000000000001
+0300001000000000010B177D
+0300001300000000AB357A05
+030000120000000093CB236C
+0300002300000000AE3B5AD8
+030000180000000083A89062
+040007F40000000000000001
+030000010000000012AB7535
+0300000A00000000F905752B
+0300000D00000000A2B93EFF
+03000005000000002B4AB404
+0300001F0000000082BBC582
+040008280000000000000001
+0300001000000000394949FF
+03000003000000001AE790DF
+0300001600000000895E61CD
+03000014000000001431305E
+0300001500000000FECFF0D4
+040008120000000000000001
+03000004000000007BFC8358
+0300000D00000000D47670B2
+0300002500000000F90C35E6
+0300001C00000000C9E7253C
+0300000500000000EAE11829
+03000011000000009A547700
+040008FF0000000000000001
+0300001100000000F9E1553D
+0300000E00000000B856AAD1
+0300000200000000F4BA22D1
+0300001A00000000973EEFE7
+030000100000000014C8B68E
+040008190000000000000001
+0300000700000000716E1857
+03000006000000004239864D
+0300001D00000000E960F259
+0300000F0000000043FEC3D4
+040007280000000000000001
+030000080000000036CC6821
+03000004000000008A8DE6BF
+0300001400000000917FAED9
+03000008000000007B53331D
+0300000E000000005025C4FF
+0400082E0000000000000001
+0300000500000000FCAC46A2
+0300002700000000DDB07BA6
+03000024000000001C6E1FCD
+0300001500000000D0B686C2
+0300000D0000000078F60134
+03000020000000002C222916
+040008D50000000000000001
+0300001A00000000773E2EF1
+030000200000000050FD36B2
+03000002000000007A93B5D7
+0300000E00000000382B9104
+0300000200000000F493F800
+0300001500000000986E4677
+0300001400000000EEF281B9
+0300000100000000DBF9B2D8
+030000260000000055439A96
+03000026000000000C900BF8
+04000CB10000000000000001
+0300002300000000D66361CF
+0300002400000000B56F6326
+0300000600000000A2D82BB4
+03000001000000001173C6BD
+0300001B000000005DD48859
+030000220000000018FE1242
+0300001200000000674D0FC4
+0300000100000000825BC6BC
+0300000300000000ECB96702
+0300000600000000C37B92C9
+04000CCC0000000000000001
+0300001700000000DC6F142F
+0300000C00000000713F42A9
+0300001300000000AB9342A2
+0300001D00000000BB7DC9AC
+0300000600000000FBE9705D
+0300001B000000002B4C53C7
+03000011000000006E571F70
+0300001C0000000039B710A2
+0300000F000000005E928266
+030000070000000049BCA49D
+04000CBC0000000000000001
+000000000000000000000000
--- a/tests/cases/rate.expect
+++ b/tests/cases/rate.expect
@@ -1,5 +1,5 @@
 // Hortensia-IBT model vectors, case rate: rate triggers through warm-up, a pause of imaging and a firing bin
-// Written by model/gen_cases.py (seed 4). Regenerate, do not edit.
+// Expected reports written by model/gen_eco_cases.py --level 2 from the case's stimulus. Regenerate, do not edit.
 4000000112000004
 50000000C7000003
 4000000083000002
@@ -74,7 +74,7 @@
 5000000040000001
 40000001AA100006
 50000000C9000003
-4800000203000009
+4000000203000009
 60000015EC700090
 500000020B400008
 700000122100006D
