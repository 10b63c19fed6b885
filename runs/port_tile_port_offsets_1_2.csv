# make port-offsets-reference after make tile-arrivals, release 1.2's port_tile (final.v 5446a21407e27714, final.spef 476f691a679bc438)
corner,group,side,register,offset_ps
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[0]$_DFFE_PP_,-2.431
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[10]$_DFFE_PP_,0.476
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[11]$_DFFE_PP_,-2.369
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[12]$_DFFE_PP_,-2.455
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[13]$_DFFE_PP_,-2.312
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[14]$_DFFE_PP_,-2.714
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[15]$_DFFE_PP_,-1.623
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[16]$_DFFE_PP_,-2.183
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[17]$_DFFE_PP_,-2.132
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[18]$_DFFE_PP_,-2.481
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[19]$_DFFE_PP_,-2.561
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[1]$_DFFE_PP_,-0.112
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[20]$_DFFE_PP_,-0.395
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[21]$_DFFE_PP_,-2.204
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[22]$_DFFE_PP_,-1.672
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[23]$_DFFE_PP_,-1.951
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[24]$_DFFE_PP_,-2.277
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[25]$_DFFE_PP_,-0.399
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[26]$_DFFE_PP_,-1.524
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[27]$_DFFE_PP_,-1.078
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[28]$_DFFE_PP_,-6.947
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[29]$_DFFE_PP_,-1.834
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[2]$_DFFE_PP_,-0.572
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[30]$_DFFE_PP_,-1.301
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[31]$_DFFE_PP_,-0.520
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[32]$_DFFE_PP_,-1.886
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[33]$_DFFE_PP_,-1.469
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[34]$_DFFE_PP_,-2.290
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[35]$_DFFE_PP_,-6.631
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[36]$_DFFE_PP_,-1.583
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[37]$_DFFE_PP_,-3.039
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[38]$_DFFE_PP_,-1.905
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[39]$_DFFE_PP_,-0.330
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[3]$_DFFE_PP_,-0.503
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[40]$_DFFE_PP_,-0.102
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[41]$_DFFE_PP_,0.482
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[42]$_DFFE_PP_,-3.581
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[43]$_DFFE_PP_,-2.313
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[44]$_DFFE_PP_,-1.650
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[45]$_DFFE_PP_,-1.502
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[46]$_DFFE_PP_,-1.031
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[47]$_DFFE_PP_,-2.606
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[48]$_DFFE_PP_,0.371
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[49]$_DFFE_PP_,-2.601
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[4]$_DFFE_PP_,-1.429
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[50]$_DFFE_PP_,-1.906
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[51]$_DFFE_PP_,-1.558
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[52]$_DFFE_PP_,-2.574
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[53]$_DFFE_PP_,-3.312
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[54]$_DFFE_PP_,-1.815
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[55]$_DFFE_PP_,-1.490
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[56]$_DFFE_PP_,-1.722
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[57]$_DFFE_PP_,-1.215
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[58]$_DFFE_PP_,0.324
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[59]$_DFFE_PP_,3.038
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[5]$_DFFE_PP_,-0.401
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[60]$_DFFE_PP_,-0.179
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[61]$_DFFE_PP_,-0.926
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[62]$_DFFE_PP_,-0.463
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[63]$_DFFE_PP_,-1.841
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[6]$_DFFE_PP_,-2.249
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[7]$_DFFE_PP_,-2.064
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[8]$_DFFE_PP_,-0.284
slow,u_egress_port.egress_data,in/out,u_egress_port.egress_data[9]$_DFFE_PP_,-0.569
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[0]$_DFFE_PP_,-2.669
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[1]$_DFFE_PP_,-2.998
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[2]$_DFFE_PP_,-2.591
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[3]$_DFFE_PP_,-2.290
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[4]$_DFFE_PP_,-2.538
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[5]$_DFFE_PP_,-4.221
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[6]$_DFFE_PP_,-4.705
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[7]$_DFFE_PP_,-4.334
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[8]$_DFFE_PP_,-2.573
slow,u_egress_port.egress_label,in/out,u_egress_port.egress_label[9]$_DFFE_PP_,-1.281
slow,u_egress_port.last_q,in,u_egress_port.last_q$_SDFFE_PP0P_,-3.362
slow,u_egress_port.sent_event,in,u_egress_port.sent_event$_SDFF_PP0_,-16.983
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[0]$_DFFE_PP_,-2.363
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[10]$_DFFE_PP_,0.176
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[11]$_DFFE_PP_,-1.140
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[12]$_DFFE_PP_,-4.779
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[13]$_DFFE_PP_,-2.278
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[14]$_DFFE_PP_,-4.767
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[15]$_DFFE_PP_,-4.848
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[16]$_DFFE_PP_,-2.167
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[17]$_DFFE_PP_,-1.857
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[18]$_DFFE_PP_,-2.498
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[19]$_DFFE_PP_,-2.290
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[1]$_DFFE_PP_,-0.441
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[20]$_DFFE_PP_,-0.483
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[21]$_DFFE_PP_,-0.547
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[22]$_DFFE_PP_,-1.641
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[23]$_DFFE_PP_,-2.027
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[24]$_DFFE_PP_,-2.287
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[25]$_DFFE_PP_,0.401
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[26]$_DFFE_PP_,-1.587
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[27]$_DFFE_PP_,-1.017
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[28]$_DFFE_PP_,2.921
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[29]$_DFFE_PP_,-1.702
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[2]$_DFFE_PP_,0.670
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[30]$_DFFE_PP_,-1.406
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[31]$_DFFE_PP_,-0.279
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[32]$_DFFE_PP_,-1.897
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[33]$_DFFE_PP_,-1.794
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[34]$_DFFE_PP_,-2.283
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[35]$_DFFE_PP_,-6.680
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[36]$_DFFE_PP_,-1.574
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[37]$_DFFE_PP_,-2.290
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[38]$_DFFE_PP_,-1.882
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[39]$_DFFE_PP_,-0.358
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[3]$_DFFE_PP_,-0.253
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[40]$_DFFE_PP_,-0.131
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[41]$_DFFE_PP_,0.524
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[42]$_DFFE_PP_,-3.385
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[43]$_DFFE_PP_,-1.456
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[44]$_DFFE_PP_,-4.760
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[45]$_DFFE_PP_,-1.568
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[46]$_DFFE_PP_,-0.341
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[47]$_DFFE_PP_,-0.676
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[48]$_DFFE_PP_,0.539
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[49]$_DFFE_PP_,-1.475
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[4]$_DFFE_PP_,-1.248
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[50]$_DFFE_PP_,-3.333
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[51]$_DFFE_PP_,-1.665
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[52]$_DFFE_PP_,-2.471
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[53]$_DFFE_PP_,-3.324
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[54]$_DFFE_PP_,-1.679
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[55]$_DFFE_PP_,-1.717
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[56]$_DFFE_PP_,-1.892
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[57]$_DFFE_PP_,0.300
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[58]$_DFFE_PP_,0.319
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[59]$_DFFE_PP_,3.102
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[5]$_DFFE_PP_,-0.441
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[60]$_DFFE_PP_,-2.414
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[61]$_DFFE_PP_,-0.351
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[62]$_DFFE_PP_,0.458
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[63]$_DFFE_PP_,-1.676
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[6]$_DFFE_PP_,-0.244
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[7]$_DFFE_PP_,-2.035
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[8]$_DFFE_PP_,-0.664
slow,u_egress_port.skid_data,in,u_egress_port.skid_data[9]$_DFFE_PP_,-2.046
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[0]$_DFFE_PP_,-2.762
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[1]$_DFFE_PP_,-2.559
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[2]$_DFFE_PP_,-4.543
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[3]$_DFFE_PP_,-1.274
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[4]$_DFFE_PP_,-2.621
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[5]$_DFFE_PP_,-4.106
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[6]$_DFFE_PP_,-4.830
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[7]$_DFFE_PP_,-4.351
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[8]$_DFFE_PP_,-4.584
slow,u_egress_port.skid_label,in,u_egress_port.skid_label[9]$_DFFE_PP_,-0.814
slow,u_egress_port.skid_last,in,u_egress_port.skid_last$_SDFFE_PP0P_,-2.653
slow,u_egress_port.skid_valid,in,u_egress_port.skid_valid$_SDFFE_PP0P_,-2.414
slow,u_egress_port.valid_q,in/out,u_egress_port.valid_q$_SDFFE_PP0P_,-5.215
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[0]$_DFF_P_,-10.273
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[10]$_DFF_P_,-10.237
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[11]$_DFF_P_,-10.193
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[12]$_DFF_P_,-9.645
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[13]$_DFF_P_,-10.536
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[14]$_DFF_P_,-9.627
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[15]$_DFF_P_,-10.285
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[16]$_DFF_P_,-10.652
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[17]$_DFF_P_,-8.916
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[18]$_DFF_P_,-8.786
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[19]$_DFF_P_,-10.416
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[1]$_DFF_P_,-10.683
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[20]$_DFF_P_,-9.678
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[21]$_DFF_P_,-9.597
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[22]$_DFF_P_,-9.749
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[23]$_DFF_P_,-9.325
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[24]$_DFF_P_,-9.103
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[25]$_DFF_P_,-9.590
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[26]$_DFF_P_,-9.588
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[27]$_DFF_P_,-9.262
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[28]$_DFF_P_,-9.581
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[29]$_DFF_P_,-9.367
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[2]$_DFF_P_,-10.586
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[30]$_DFF_P_,-9.113
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[31]$_DFF_P_,-9.239
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[32]$_DFF_P_,-9.702
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[33]$_DFF_P_,-9.023
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[34]$_DFF_P_,-8.822
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[35]$_DFF_P_,-9.231
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[36]$_DFF_P_,-10.948
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[37]$_DFF_P_,-9.658
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[38]$_DFF_P_,-8.949
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[39]$_DFF_P_,-8.939
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[3]$_DFF_P_,-10.178
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[40]$_DFF_P_,-9.046
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[41]$_DFF_P_,-9.769
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[42]$_DFF_P_,-9.056
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[43]$_DFF_P_,-9.603
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[44]$_DFF_P_,-9.532
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[45]$_DFF_P_,-8.926
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[46]$_DFF_P_,-8.876
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[47]$_DFF_P_,-9.597
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[48]$_DFF_P_,-9.597
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[49]$_DFF_P_,-8.959
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[4]$_DFF_P_,-9.430
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[50]$_DFF_P_,-9.494
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[51]$_DFF_P_,-9.104
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[52]$_DFF_P_,-9.056
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[53]$_DFF_P_,-9.035
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[54]$_DFF_P_,-9.550
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[55]$_DFF_P_,-9.753
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[56]$_DFF_P_,-9.610
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[57]$_DFF_P_,-8.987
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[58]$_DFF_P_,-9.067
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[59]$_DFF_P_,-9.091
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[5]$_DFF_P_,-10.569
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[60]$_DFF_P_,-9.506
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[61]$_DFF_P_,-10.028
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[62]$_DFF_P_,-9.829
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[63]$_DFF_P_,-9.656
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[6]$_DFF_P_,-19.075
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[7]$_DFF_P_,-9.723
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[8]$_DFF_P_,-9.590
slow,u_ingress_port.beat_data,in,u_ingress_port.beat_data[9]$_DFF_P_,-9.981
slow,u_ingress_port.beat_group,in,u_ingress_port.beat_group[0]$_DFF_P_,-9.722
slow,u_ingress_port.beat_group,in,u_ingress_port.beat_group[1]$_DFF_P_,-10.058
slow,u_ingress_port.beat_group,in,u_ingress_port.beat_group[2]$_DFF_P_,-9.452
slow,u_ingress_port.beat_group,in/out,u_ingress_port.beat_group[3]$_DFF_P_,-16.138
slow,u_ingress_port.beat_group,in,u_ingress_port.beat_group[4]$_DFF_P_,-9.776
slow,u_ingress_port.beat_group,in,u_ingress_port.beat_group[5]$_DFF_P_,-9.509
slow,u_ingress_port.beat_index,in,u_ingress_port.beat_index[0]$_SDFF_PP0_,-10.573
slow,u_ingress_port.beat_index,in,u_ingress_port.beat_index[1]$_SDFF_PP0_,-9.924
slow,u_ingress_port.beat_valid,in,u_ingress_port.beat_valid$_SDFF_PP0_,-10.096
slow,u_ingress_port.next_index,in/out,u_ingress_port.next_index[0]$_SDFFE_PP0P_,-19.049
slow,u_ingress_port.next_index,in/out,u_ingress_port.next_index[1]$_SDFFE_PP0P_,-9.895
slow,u_ingress_port.ready_q,in/out,u_ingress_port.ready_q$_SDFF_PP0_,-10.278
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[0]$_SDFFE_PP0P_,-9.918
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[1]$_SDFFE_PP0P_,-19.117
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[2]$_SDFFE_PP0P_,-13.224
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[3]$_SDFFE_PP0P_,-19.104
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[4]$_SDFFE_PP0P_,-19.108
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[5]$_SDFFE_PP0P_,-10.537
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[6]$_SDFFE_PP0P_,-10.609
slow,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[7]$_SDFFE_PP0P_,-10.579
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[0]$_DFFE_PP_,1.007
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[10]$_DFFE_PP_,4.086
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[11]$_DFFE_PP_,1.078
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[12]$_DFFE_PP_,1.485
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[13]$_DFFE_PP_,1.139
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[14]$_DFFE_PP_,2.072
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[15]$_DFFE_PP_,1.975
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[16]$_DFFE_PP_,1.285
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[17]$_DFFE_PP_,2.410
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[18]$_DFFE_PP_,0.949
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[19]$_DFFE_PP_,1.920
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[1]$_DFFE_PP_,3.954
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[20]$_DFFE_PP_,3.632
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[21]$_DFFE_PP_,2.328
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[22]$_DFFE_PP_,1.919
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[23]$_DFFE_PP_,2.233
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[24]$_DFFE_PP_,1.182
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[25]$_DFFE_PP_,3.802
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[26]$_DFFE_PP_,2.090
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[27]$_DFFE_PP_,2.947
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[28]$_DFFE_PP_,-2.891
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[29]$_DFFE_PP_,2.752
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[2]$_DFFE_PP_,3.431
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[30]$_DFFE_PP_,1.620
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[31]$_DFFE_PP_,3.666
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[32]$_DFFE_PP_,2.691
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[33]$_DFFE_PP_,2.782
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[34]$_DFFE_PP_,1.165
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[35]$_DFFE_PP_,-2.527
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[36]$_DFFE_PP_,2.023
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[37]$_DFFE_PP_,1.704
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[38]$_DFFE_PP_,2.285
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[39]$_DFFE_PP_,3.706
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[3]$_DFFE_PP_,3.684
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[40]$_DFFE_PP_,3.966
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[41]$_DFFE_PP_,4.093
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[42]$_DFFE_PP_,1.087
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[43]$_DFFE_PP_,1.140
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[44]$_DFFE_PP_,1.945
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[45]$_DFFE_PP_,2.744
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[46]$_DFFE_PP_,3.001
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[47]$_DFFE_PP_,1.868
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[48]$_DFFE_PP_,3.966
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[49]$_DFFE_PP_,2.199
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[4]$_DFFE_PP_,2.192
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[50]$_DFFE_PP_,2.976
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[51]$_DFFE_PP_,2.680
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[52]$_DFFE_PP_,1.905
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[53]$_DFFE_PP_,0.529
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[54]$_DFFE_PP_,2.774
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[55]$_DFFE_PP_,2.122
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[56]$_DFFE_PP_,3.178
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[57]$_DFFE_PP_,2.435
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[58]$_DFFE_PP_,4.524
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[59]$_DFFE_PP_,7.135
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[5]$_DFFE_PP_,3.623
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[60]$_DFFE_PP_,3.878
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[61]$_DFFE_PP_,3.203
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[62]$_DFFE_PP_,3.730
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[63]$_DFFE_PP_,2.744
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[6]$_DFFE_PP_,2.274
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[7]$_DFFE_PP_,2.800
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[8]$_DFFE_PP_,3.935
fast,u_egress_port.egress_data,in/out,u_egress_port.egress_data[9]$_DFFE_PP_,3.610
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[0]$_DFFE_PP_,1.249
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[1]$_DFFE_PP_,0.881
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[2]$_DFFE_PP_,1.337
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[3]$_DFFE_PP_,1.168
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[4]$_DFFE_PP_,1.398
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[5]$_DFFE_PP_,0.397
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[6]$_DFFE_PP_,-0.151
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[7]$_DFFE_PP_,0.270
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[8]$_DFFE_PP_,1.356
fast,u_egress_port.egress_label,in/out,u_egress_port.egress_label[9]$_DFFE_PP_,1.643
fast,u_egress_port.last_q,in,u_egress_port.last_q$_SDFFE_PP0P_,0.473
fast,u_egress_port.sent_event,in,u_egress_port.sent_event$_SDFF_PP0_,-11.881
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[0]$_DFFE_PP_,1.082
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[10]$_DFFE_PP_,3.746
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[11]$_DFFE_PP_,1.799
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[12]$_DFFE_PP_,-0.235
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[13]$_DFFE_PP_,1.181
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[14]$_DFFE_PP_,-0.278
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[15]$_DFFE_PP_,-0.369
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[16]$_DFFE_PP_,1.304
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[17]$_DFFE_PP_,2.725
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[18]$_DFFE_PP_,0.931
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[19]$_DFFE_PP_,2.228
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[1]$_DFFE_PP_,3.580
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[20]$_DFFE_PP_,3.707
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[21]$_DFFE_PP_,3.635
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[22]$_DFFE_PP_,1.956
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[23]$_DFFE_PP_,2.146
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[24]$_DFFE_PP_,1.166
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[25]$_DFFE_PP_,4.001
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[26]$_DFFE_PP_,2.017
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[27]$_DFFE_PP_,3.017
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[28]$_DFFE_PP_,7.011
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[29]$_DFFE_PP_,3.199
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[2]$_DFFE_PP_,4.304
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[30]$_DFFE_PP_,1.499
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[31]$_DFFE_PP_,3.941
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[32]$_DFFE_PP_,2.680
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[33]$_DFFE_PP_,2.411
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[34]$_DFFE_PP_,1.175
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[35]$_DFFE_PP_,-2.582
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[36]$_DFFE_PP_,2.033
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[37]$_DFFE_PP_,2.548
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[38]$_DFFE_PP_,2.311
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[39]$_DFFE_PP_,3.674
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[3]$_DFFE_PP_,3.791
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[40]$_DFFE_PP_,3.933
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[41]$_DFFE_PP_,4.141
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[42]$_DFFE_PP_,1.311
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[43]$_DFFE_PP_,1.443
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[44]$_DFFE_PP_,-0.269
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[45]$_DFFE_PP_,2.039
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[46]$_DFFE_PP_,3.693
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[47]$_DFFE_PP_,3.488
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[48]$_DFFE_PP_,4.157
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[49]$_DFFE_PP_,2.775
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[4]$_DFFE_PP_,2.398
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[50]$_DFFE_PP_,1.371
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[51]$_DFFE_PP_,2.559
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[52]$_DFFE_PP_,2.023
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[53]$_DFFE_PP_,0.515
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[54]$_DFFE_PP_,3.225
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[55]$_DFFE_PP_,1.866
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[56]$_DFFE_PP_,2.991
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[57]$_DFFE_PP_,4.497
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[58]$_DFFE_PP_,4.518
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[59]$_DFFE_PP_,7.203
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[5]$_DFFE_PP_,3.755
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[60]$_DFFE_PP_,2.087
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[61]$_DFFE_PP_,3.857
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[62]$_DFFE_PP_,4.066
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[63]$_DFFE_PP_,3.228
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[6]$_DFFE_PP_,3.803
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[7]$_DFFE_PP_,2.833
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[8]$_DFFE_PP_,3.501
fast,u_egress_port.skid_data,in,u_egress_port.skid_data[9]$_DFFE_PP_,2.508
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[0]$_DFFE_PP_,1.146
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[1]$_DFFE_PP_,1.374
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[2]$_DFFE_PP_,0.033
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[3]$_DFFE_PP_,1.651
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[4]$_DFFE_PP_,1.304
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[5]$_DFFE_PP_,0.528
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[6]$_DFFE_PP_,-0.293
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[7]$_DFFE_PP_,0.250
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[8]$_DFFE_PP_,-0.014
fast,u_egress_port.skid_label,in,u_egress_port.skid_label[9]$_DFFE_PP_,2.226
fast,u_egress_port.skid_last,in,u_egress_port.skid_last$_SDFFE_PP0P_,1.268
fast,u_egress_port.skid_valid,in,u_egress_port.skid_valid$_SDFFE_PP0P_,1.532
fast,u_egress_port.valid_q,in/out,u_egress_port.valid_q$_SDFFE_PP0P_,-0.003
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[0]$_DFF_P_,-5.211
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[10]$_DFF_P_,-5.171
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[11]$_DFF_P_,-5.121
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[12]$_DFF_P_,-5.049
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[13]$_DFF_P_,-5.512
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[14]$_DFF_P_,-5.028
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[15]$_DFF_P_,-5.225
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[16]$_DFF_P_,-5.642
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[17]$_DFF_P_,-4.550
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[18]$_DFF_P_,-4.401
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[19]$_DFF_P_,-5.375
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[1]$_DFF_P_,-5.679
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[20]$_DFF_P_,-5.086
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[21]$_DFF_P_,-4.994
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[22]$_DFF_P_,-5.166
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[23]$_DFF_P_,-4.687
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[24]$_DFF_P_,-4.763
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[25]$_DFF_P_,-4.988
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[26]$_DFF_P_,-4.983
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[27]$_DFF_P_,-4.617
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[28]$_DFF_P_,-4.726
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[29]$_DFF_P_,-4.734
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[2]$_DFF_P_,-5.568
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[30]$_DFF_P_,-4.776
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[31]$_DFF_P_,-4.591
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[32]$_DFF_P_,-5.114
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[33]$_DFF_P_,-4.672
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[34]$_DFF_P_,-4.443
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[35]$_DFF_P_,-4.908
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[36]$_DFF_P_,-5.710
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[37]$_DFF_P_,-5.064
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[38]$_DFF_P_,-4.588
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[39]$_DFF_P_,-4.576
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[3]$_DFF_P_,-5.103
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[40]$_DFF_P_,-4.699
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[41]$_DFF_P_,-4.952
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[42]$_DFF_P_,-4.714
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[43]$_DFF_P_,-4.764
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[44]$_DFF_P_,-4.672
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[45]$_DFF_P_,-4.567
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[46]$_DFF_P_,-4.505
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[47]$_DFF_P_,-4.757
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[48]$_DFF_P_,-4.745
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[49]$_DFF_P_,-4.605
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[4]$_DFF_P_,-4.805
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[50]$_DFF_P_,-4.628
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[51]$_DFF_P_,-4.767
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[52]$_DFF_P_,-4.714
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[53]$_DFF_P_,-4.690
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[54]$_DFF_P_,-4.691
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[55]$_DFF_P_,-4.935
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[56]$_DFF_P_,-4.760
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[57]$_DFF_P_,-4.636
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[58]$_DFF_P_,-4.726
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[59]$_DFF_P_,-4.753
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[5]$_DFF_P_,-5.550
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[60]$_DFF_P_,-4.640
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[61]$_DFF_P_,-5.242
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[62]$_DFF_P_,-5.020
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[63]$_DFF_P_,-4.824
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[6]$_DFF_P_,-9.942
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[7]$_DFF_P_,-5.137
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[8]$_DFF_P_,-4.737
fast,u_ingress_port.beat_data,in,u_ingress_port.beat_data[9]$_DFF_P_,-5.187
fast,u_ingress_port.beat_group,in,u_ingress_port.beat_group[0]$_DFF_P_,-4.340
fast,u_ingress_port.beat_group,in,u_ingress_port.beat_group[1]$_DFF_P_,-4.709
fast,u_ingress_port.beat_group,in,u_ingress_port.beat_group[2]$_DFF_P_,-4.581
fast,u_ingress_port.beat_group,in/out,u_ingress_port.beat_group[3]$_DFF_P_,-10.620
fast,u_ingress_port.beat_group,in,u_ingress_port.beat_group[4]$_DFF_P_,-4.399
fast,u_ingress_port.beat_group,in,u_ingress_port.beat_group[5]$_DFF_P_,-4.644
fast,u_ingress_port.beat_index,in,u_ingress_port.beat_index[0]$_SDFF_PP0_,-5.287
fast,u_ingress_port.beat_index,in,u_ingress_port.beat_index[1]$_SDFF_PP0_,-4.560
fast,u_ingress_port.beat_valid,in,u_ingress_port.beat_valid$_SDFF_PP0_,-4.751
fast,u_ingress_port.next_index,in/out,u_ingress_port.next_index[0]$_SDFFE_PP0P_,-9.910
fast,u_ingress_port.next_index,in/out,u_ingress_port.next_index[1]$_SDFFE_PP0P_,-4.527
fast,u_ingress_port.ready_q,in/out,u_ingress_port.ready_q$_SDFF_PP0_,-4.954
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[0]$_SDFFE_PP0P_,-4.553
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[1]$_SDFFE_PP0P_,-9.989
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[2]$_SDFFE_PP0P_,-7.792
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[3]$_SDFFE_PP0P_,-9.974
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[4]$_SDFFE_PP0P_,-9.978
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[5]$_SDFFE_PP0P_,-5.511
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[6]$_SDFFE_PP0P_,-5.593
fast,u_ingress_port.taken_pointer,in,u_ingress_port.taken_pointer[7]$_SDFFE_PP0P_,-5.560
