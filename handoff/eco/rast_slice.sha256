230852d42de8ca79ea31e0e2e543db902e3e5f995140387a1fcd48522f5a533e  rast_slice.gds
4c7728c5d09bd99743d9646f6fcb5f2aeeef06e887a9b8fbea796f07d42a3687  rast_slice.lef
80100bae3be376bfe6947bc9ebb1b537493c0cebc2bfea6ede4e8873a183ba02  rast_slice.v
20f866e42f082826ff9b37b1578d4e0dfda84be4c260935db2fdce435ac417e4  rast_slice_ff_n40C_1v95.lib
af38ee66ddd316784d8e8114ee766cb838cf8436a4a5bb8af67827fe87e57bd5  rast_slice_ff_n40C_1v95.spef
c05d6e9b8b8c63e65752c45e97617b5e53efa98ab39910728ce5b921386344fe  rast_slice_func.sdc
e0af588beb2bbf402fbad3b00231f94d39ba0d52ecd2d50729265ed7f83474cf  rast_slice_pins.csv
51aad57d5d96b8f4a20fb3e185873dbb761360fd2cbc76896ad021bb10d784ae  rast_slice_reports.txt
e9bf00ffd3c6a2ccc86e277bcfbcacc23435db5593d90129d346c712febc585f  rast_slice_shift.sdc
753241febc001b3337807ad26d870e35a2abbff50f4a0b3580e0b548e1b0584a  rast_slice_ss_100C_1v60.lib
ae460d12098d76a92ad8f4aef08c5930ca318479baf8075fa96e73bf66a703ca  rast_slice_ss_100C_1v60.spef
59b3f4ff82406c8a10b521422198b31ba0f6e4f5093935cfae224ad2cce6c054  rast_slice_tt_025C_1v80.lib
a8597de59f81fedc0087cba72c1f5f8f43a035b151e75c4ee6ea0deb0ee236ef  rast_slice_tt_025C_1v80.spef
