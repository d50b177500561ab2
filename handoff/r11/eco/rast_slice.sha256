3b0ab098124167eca78fd4a9bcb5070a7939d963bf35ee6a87818705b9343dcf  rast_slice.gds
db4f31aedefa3093ba7e5084bd4dba9931c0be1091bf1204739452fc8e160688  rast_slice.lef
2ea1ad6575861cf32e0aceeb9e2dfe8f20fdb158a6d6ee6e5f0a434d640ded3d  rast_slice.v
fd20d19333fdcd02ec1c4e28d2508617dc441c8baefd5474b2425a9d5e63e0ee  rast_slice_ff_n40C_1v95.lib
1b3ac069b3bbdec4a4a045f1b6651f4e1064d852f269d6d37be7e03d0ce068f2  rast_slice_ff_n40C_1v95.spef
31f744d1057df9b54792ac0b1c19675d2b15ea3c60c8234f151bb291d2098447  rast_slice_func.sdc
b9cd5b8b7d669e9d3c6b8169df0608def229bfcaad4e584c2627b39577fcbcb5  rast_slice_pins.csv
51fe8b986eb226604bf41c1e9aa6e12d597d42d0b91a554d8974657d180496de  rast_slice_reports.txt
1734e10ac476f09198bd76c1c99980f8cb8b32e2c4ed571482eade0089452c82  rast_slice_shift.sdc
93e1a61aa79f457d9e7c7500a1f6c5a315c12844b89c237803ef2cf0e0496c00  rast_slice_ss_100C_1v60.lib
10881d70f1b7865af3b2af1241b8e24b62f1bdb8799ff56347d8628c479402f3  rast_slice_ss_100C_1v60.spef
5876c60267dc144e106cae85dca2ca3d2f971f05cc8acdd8eef8e1891aac2ff5  rast_slice_tt_025C_1v80.lib
b777cc3f9d33abac37a6651012b94ad2e0c1f06322c0d2eab441bf7bfb2771f1  rast_slice_tt_025C_1v80.spef
