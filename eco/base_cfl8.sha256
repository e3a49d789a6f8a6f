c4cfd82c5d83d8c93f00bec76bed906dcab6c6c1830d4f7d7ef42f8c78dd445e  cfl.gds
c78cec349b3ddcb89aa75ece50613a9af772a25482c882a9c2d89da769721c9f  cfl.v
3f427cd70644d71e7ff85424c88e3769d5011c6dfca9c32417e3152aec5d9ae8  cfl.spef
