run,id,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
r01,first-synthesis,481d3a9,detail_place,-0.248,-365.9,,40,,14305.5
r02,d1-split-placement,f212df7,detail_place,-0.038,-1.8,,,,11683.5
r03,first-full-pass,1ea888e,final,0.043,0.0,-0.0024,0,0,12047.4
r04,signoff-base,1ea888e,signoff,0.0556,0.0,-0.0053,0,,12047.4
r05,second-pass,a534b9a,signoff,0.0385,0.0,0.0155,0,0,12126.7
r06,strip-layout,a534b9a,final,0.0205,0.0,0.0169,0,0,12148.6
r07,signoff-base,ad5901f,signoff,0.0385,0.0,0.0155,0,0,12126.7
r07,signoff-strip,ad5901f,signoff,0.0299,0.0,0.0165,0,0,12148.6
r08,release-base,771d961,signoff-release,0.0385,0.0,0.0155,0,0,12126.7
r08,release-strip,771d961,signoff-release,0.0299,0.0,0.0165,0,0,12148.6
r09,release-base,bfdbe7d,signoff-release,0.0385,0.0,0.0155,0,0,12126.7
r09,release-strip,bfdbe7d,signoff-release,0.0299,0.0,0.0165,0,0,12148.6
r10,eco-base,3921ff7,eco,0.0128,0.0,0.0161,0,0,12184.0
r10,eco-strip,3921ff7,eco,0.0164,0.0,0.0169,0,0,12220.8
r10,record-base,3921ff7,signoff-record,0.0290,0.0,0.0155,0,0,12184.0
r10,record-strip,3921ff7,signoff-record,0.0300,0.0,0.0165,0,0,12220.8
r11,release-base,582dbfd,signoff-release,0.0290,0.0,0.0155,0,0,12184.0
r11,release-strip,582dbfd,signoff-release,0.0300,0.0,0.0165,0,0,12220.8
r12,audit-record-base,e22ba73,signoff-record,,,,,,
r12,audit-record-strip,e22ba73,signoff-record,,,,,,
r13,release-base,5cc4140,signoff-release,0.0290,0.0,0.0155,0,0,12184.0
r13,release-strip,5cc4140,signoff-release,0.0300,0.0,0.0165,0,0,12220.8
r14,release-1.0-base,5cc4140,signoff-release,0.0385,0.0,0.0155,0,0,12126.7
r14,release-1.0-strip,5cc4140,signoff-release,0.0299,0.0,0.0165,0,0,12148.6
r15,release-1.0-base-ss,414d73c,signoff-partial,0.0385,,-0.0420,,,
r15,release-1.0-strip-ss,6bb759c,signoff-partial,0.0299,,-0.0675,,,
r15,repaired-strip,d9e793a,signoff,0.0300,0.0,0.0163,0,0,12221.7
r15,record-base,6bb759c,signoff-record,0.0277,,0.0155,,,
r15,record-strip,6bb759c,signoff-record,0.0300,,0.0163,,,
r16,release-base,8ae83e3,signoff-release,0.0277,0.0,0.0155,0,0,12184.5
r16,release-strip,8ae83e3,signoff-release,0.0300,0.0,0.0163,0,0,12221.7
