VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acl_part
  FOREIGN acl_part 0 0 ;
  CLASS BLOCK ;
  SIZE 155.52 BY 135 ;
  PIN cd_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.624 0 126.648 0.3 ;
    END
  END cd_hit
  PIN cd_parity_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.664 0 143.688 0.3 ;
    END
  END cd_parity_error
  PIN cd_priority[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 0 127.32 0.3 ;
    END
  END cd_priority[0]
  PIN cd_priority[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 0 133.848 0.3 ;
    END
  END cd_priority[10]
  PIN cd_priority[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.496 0 134.52 0.3 ;
    END
  END cd_priority[11]
  PIN cd_priority[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 0 135.192 0.3 ;
    END
  END cd_priority[12]
  PIN cd_priority[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.792 0 135.816 0.3 ;
    END
  END cd_priority[13]
  PIN cd_priority[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 0 127.992 0.3 ;
    END
  END cd_priority[1]
  PIN cd_priority[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.592 0 128.616 0.3 ;
    END
  END cd_priority[2]
  PIN cd_priority[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.264 0 129.288 0.3 ;
    END
  END cd_priority[3]
  PIN cd_priority[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 0 129.96 0.3 ;
    END
  END cd_priority[4]
  PIN cd_priority[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 0 130.584 0.3 ;
    END
  END cd_priority[5]
  PIN cd_priority[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 0 131.256 0.3 ;
    END
  END cd_priority[6]
  PIN cd_priority[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.856 0 131.88 0.3 ;
    END
  END cd_priority[7]
  PIN cd_priority[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.528 0 132.552 0.3 ;
    END
  END cd_priority[8]
  PIN cd_priority[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.2 0 133.224 0.3 ;
    END
  END cd_priority[9]
  PIN cd_rule[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.464 0 136.488 0.3 ;
    END
  END cd_rule[0]
  PIN cd_rule[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.992 0 143.016 0.3 ;
    END
  END cd_rule[10]
  PIN cd_rule[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.088 0 137.112 0.3 ;
    END
  END cd_rule[1]
  PIN cd_rule[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 0 137.784 0.3 ;
    END
  END cd_rule[2]
  PIN cd_rule[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.432 0 138.456 0.3 ;
    END
  END cd_rule[3]
  PIN cd_rule[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.056 0 139.08 0.3 ;
    END
  END cd_rule[4]
  PIN cd_rule[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.728 0 139.752 0.3 ;
    END
  END cd_rule[5]
  PIN cd_rule[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 0 140.376 0.3 ;
    END
  END cd_rule[6]
  PIN cd_rule[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.024 0 141.048 0.3 ;
    END
  END cd_rule[7]
  PIN cd_rule[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 0 141.72 0.3 ;
    END
  END cd_rule[8]
  PIN cd_rule[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.32 0 142.344 0.3 ;
    END
  END cd_rule[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 0 78.264 0.3 ;
    END
  END clk
  PIN lk_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.84 0 9.864 0.3 ;
    END
  END lk_data[0]
  PIN lk_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 0 98.088 0.3 ;
    END
  END lk_data[100]
  PIN lk_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 0 98.712 0.3 ;
    END
  END lk_data[101]
  PIN lk_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.312 0 99.336 0.3 ;
    END
  END lk_data[102]
  PIN lk_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.3 ;
    END
  END lk_data[103]
  PIN lk_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 0 100.536 0.3 ;
    END
  END lk_data[104]
  PIN lk_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 0 101.16 0.3 ;
    END
  END lk_data[105]
  PIN lk_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 0 101.784 0.3 ;
    END
  END lk_data[106]
  PIN lk_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 0 102.408 0.3 ;
    END
  END lk_data[107]
  PIN lk_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.008 0 103.032 0.3 ;
    END
  END lk_data[108]
  PIN lk_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 0 103.656 0.3 ;
    END
  END lk_data[109]
  PIN lk_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.008 0 19.032 0.3 ;
    END
  END lk_data[10]
  PIN lk_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 0 104.28 0.3 ;
    END
  END lk_data[110]
  PIN lk_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.88 0 104.904 0.3 ;
    END
  END lk_data[111]
  PIN lk_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.456 0 105.48 0.3 ;
    END
  END lk_data[112]
  PIN lk_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.08 0 106.104 0.3 ;
    END
  END lk_data[113]
  PIN lk_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 0 106.728 0.3 ;
    END
  END lk_data[114]
  PIN lk_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.328 0 107.352 0.3 ;
    END
  END lk_data[115]
  PIN lk_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.952 0 107.976 0.3 ;
    END
  END lk_data[116]
  PIN lk_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.576 0 108.6 0.3 ;
    END
  END lk_data[117]
  PIN lk_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 0 109.224 0.3 ;
    END
  END lk_data[118]
  PIN lk_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.824 0 109.848 0.3 ;
    END
  END lk_data[119]
  PIN lk_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 0 19.944 0.3 ;
    END
  END lk_data[11]
  PIN lk_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.448 0 110.472 0.3 ;
    END
  END lk_data[120]
  PIN lk_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 0 111.048 0.3 ;
    END
  END lk_data[121]
  PIN lk_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 0 111.672 0.3 ;
    END
  END lk_data[122]
  PIN lk_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.272 0 112.296 0.3 ;
    END
  END lk_data[123]
  PIN lk_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.896 0 112.92 0.3 ;
    END
  END lk_data[124]
  PIN lk_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.52 0 113.544 0.3 ;
    END
  END lk_data[125]
  PIN lk_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.144 0 114.168 0.3 ;
    END
  END lk_data[126]
  PIN lk_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.768 0 114.792 0.3 ;
    END
  END lk_data[127]
  PIN lk_data[128]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 0 115.416 0.3 ;
    END
  END lk_data[128]
  PIN lk_data[129]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.968 0 115.992 0.3 ;
    END
  END lk_data[129]
  PIN lk_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 0 20.856 0.3 ;
    END
  END lk_data[12]
  PIN lk_data[130]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.592 0 116.616 0.3 ;
    END
  END lk_data[130]
  PIN lk_data[131]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 0 117.24 0.3 ;
    END
  END lk_data[131]
  PIN lk_data[132]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.84 0 117.864 0.3 ;
    END
  END lk_data[132]
  PIN lk_data[133]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 0 118.488 0.3 ;
    END
  END lk_data[133]
  PIN lk_data[134]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.088 0 119.112 0.3 ;
    END
  END lk_data[134]
  PIN lk_data[135]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.3 ;
    END
  END lk_data[135]
  PIN lk_data[136]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.336 0 120.36 0.3 ;
    END
  END lk_data[136]
  PIN lk_data[137]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.912 0 120.936 0.3 ;
    END
  END lk_data[137]
  PIN lk_data[138]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 0 121.56 0.3 ;
    END
  END lk_data[138]
  PIN lk_data[139]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.16 0 122.184 0.3 ;
    END
  END lk_data[139]
  PIN lk_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.744 0 21.768 0.3 ;
    END
  END lk_data[13]
  PIN lk_data[140]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 0 122.808 0.3 ;
    END
  END lk_data[140]
  PIN lk_data[141]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.408 0 123.432 0.3 ;
    END
  END lk_data[141]
  PIN lk_data[142]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.032 0 124.056 0.3 ;
    END
  END lk_data[142]
  PIN lk_data[143]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.656 0 124.68 0.3 ;
    END
  END lk_data[143]
  PIN lk_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.656 0 22.68 0.3 ;
    END
  END lk_data[14]
  PIN lk_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 0 23.592 0.3 ;
    END
  END lk_data[15]
  PIN lk_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.48 0 24.504 0.3 ;
    END
  END lk_data[16]
  PIN lk_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.392 0 25.416 0.3 ;
    END
  END lk_data[17]
  PIN lk_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.304 0 26.328 0.3 ;
    END
  END lk_data[18]
  PIN lk_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.216 0 27.24 0.3 ;
    END
  END lk_data[19]
  PIN lk_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.752 0 10.776 0.3 ;
    END
  END lk_data[1]
  PIN lk_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 0 28.152 0.3 ;
    END
  END lk_data[20]
  PIN lk_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.04 0 29.064 0.3 ;
    END
  END lk_data[21]
  PIN lk_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.952 0 29.976 0.3 ;
    END
  END lk_data[22]
  PIN lk_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.864 0 30.888 0.3 ;
    END
  END lk_data[23]
  PIN lk_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 0 31.8 0.3 ;
    END
  END lk_data[24]
  PIN lk_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.688 0 32.712 0.3 ;
    END
  END lk_data[25]
  PIN lk_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.6 0 33.624 0.3 ;
    END
  END lk_data[26]
  PIN lk_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.512 0 34.536 0.3 ;
    END
  END lk_data[27]
  PIN lk_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.424 0 35.448 0.3 ;
    END
  END lk_data[28]
  PIN lk_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.336 0 36.36 0.3 ;
    END
  END lk_data[29]
  PIN lk_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.664 0 11.688 0.3 ;
    END
  END lk_data[2]
  PIN lk_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 0 37.32 0.3 ;
    END
  END lk_data[30]
  PIN lk_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 0 38.232 0.3 ;
    END
  END lk_data[31]
  PIN lk_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 0 39.144 0.3 ;
    END
  END lk_data[32]
  PIN lk_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 0 40.056 0.3 ;
    END
  END lk_data[33]
  PIN lk_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.944 0 40.968 0.3 ;
    END
  END lk_data[34]
  PIN lk_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 0 41.88 0.3 ;
    END
  END lk_data[35]
  PIN lk_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.768 0 42.792 0.3 ;
    END
  END lk_data[36]
  PIN lk_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 0 43.704 0.3 ;
    END
  END lk_data[37]
  PIN lk_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.592 0 44.616 0.3 ;
    END
  END lk_data[38]
  PIN lk_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.504 0 45.528 0.3 ;
    END
  END lk_data[39]
  PIN lk_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.576 0 12.6 0.3 ;
    END
  END lk_data[3]
  PIN lk_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 0 46.44 0.3 ;
    END
  END lk_data[40]
  PIN lk_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 0 47.352 0.3 ;
    END
  END lk_data[41]
  PIN lk_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 0 48.264 0.3 ;
    END
  END lk_data[42]
  PIN lk_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 0 49.176 0.3 ;
    END
  END lk_data[43]
  PIN lk_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.064 0 50.088 0.3 ;
    END
  END lk_data[44]
  PIN lk_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 0 51 0.3 ;
    END
  END lk_data[45]
  PIN lk_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.888 0 51.912 0.3 ;
    END
  END lk_data[46]
  PIN lk_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 0 52.824 0.3 ;
    END
  END lk_data[47]
  PIN lk_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.712 0 53.736 0.3 ;
    END
  END lk_data[48]
  PIN lk_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 0 54.648 0.3 ;
    END
  END lk_data[49]
  PIN lk_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.488 0 13.512 0.3 ;
    END
  END lk_data[4]
  PIN lk_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.536 0 55.56 0.3 ;
    END
  END lk_data[50]
  PIN lk_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.3 ;
    END
  END lk_data[51]
  PIN lk_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.36 0 57.384 0.3 ;
    END
  END lk_data[52]
  PIN lk_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 0 58.296 0.3 ;
    END
  END lk_data[53]
  PIN lk_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 0 59.256 0.3 ;
    END
  END lk_data[54]
  PIN lk_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.144 0 60.168 0.3 ;
    END
  END lk_data[55]
  PIN lk_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.056 0 61.08 0.3 ;
    END
  END lk_data[56]
  PIN lk_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.968 0 61.992 0.3 ;
    END
  END lk_data[57]
  PIN lk_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 0 62.904 0.3 ;
    END
  END lk_data[58]
  PIN lk_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 0 63.816 0.3 ;
    END
  END lk_data[59]
  PIN lk_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.4 0 14.424 0.3 ;
    END
  END lk_data[5]
  PIN lk_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 0 64.728 0.3 ;
    END
  END lk_data[60]
  PIN lk_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.616 0 65.64 0.3 ;
    END
  END lk_data[61]
  PIN lk_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.3 ;
    END
  END lk_data[62]
  PIN lk_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.44 0 67.464 0.3 ;
    END
  END lk_data[63]
  PIN lk_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 0 68.376 0.3 ;
    END
  END lk_data[64]
  PIN lk_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.3 ;
    END
  END lk_data[65]
  PIN lk_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.176 0 70.2 0.3 ;
    END
  END lk_data[66]
  PIN lk_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.088 0 71.112 0.3 ;
    END
  END lk_data[67]
  PIN lk_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72 0 72.024 0.3 ;
    END
  END lk_data[68]
  PIN lk_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.912 0 72.936 0.3 ;
    END
  END lk_data[69]
  PIN lk_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 0 15.384 0.3 ;
    END
  END lk_data[6]
  PIN lk_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 0 73.848 0.3 ;
    END
  END lk_data[70]
  PIN lk_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.736 0 74.76 0.3 ;
    END
  END lk_data[71]
  PIN lk_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 0 80.76 0.3 ;
    END
  END lk_data[72]
  PIN lk_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.36 0 81.384 0.3 ;
    END
  END lk_data[73]
  PIN lk_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.3 ;
    END
  END lk_data[74]
  PIN lk_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.608 0 82.632 0.3 ;
    END
  END lk_data[75]
  PIN lk_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.232 0 83.256 0.3 ;
    END
  END lk_data[76]
  PIN lk_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.856 0 83.88 0.3 ;
    END
  END lk_data[77]
  PIN lk_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.3 ;
    END
  END lk_data[78]
  PIN lk_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 0 85.08 0.3 ;
    END
  END lk_data[79]
  PIN lk_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 0 16.296 0.3 ;
    END
  END lk_data[7]
  PIN lk_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 0 85.704 0.3 ;
    END
  END lk_data[80]
  PIN lk_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.3 ;
    END
  END lk_data[81]
  PIN lk_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.928 0 86.952 0.3 ;
    END
  END lk_data[82]
  PIN lk_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.552 0 87.576 0.3 ;
    END
  END lk_data[83]
  PIN lk_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.176 0 88.2 0.3 ;
    END
  END lk_data[84]
  PIN lk_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 0 88.824 0.3 ;
    END
  END lk_data[85]
  PIN lk_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.3 ;
    END
  END lk_data[86]
  PIN lk_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 0 90.024 0.3 ;
    END
  END lk_data[87]
  PIN lk_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 0 90.648 0.3 ;
    END
  END lk_data[88]
  PIN lk_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 0 91.272 0.3 ;
    END
  END lk_data[89]
  PIN lk_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.3 ;
    END
  END lk_data[8]
  PIN lk_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.872 0 91.896 0.3 ;
    END
  END lk_data[90]
  PIN lk_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.496 0 92.52 0.3 ;
    END
  END lk_data[91]
  PIN lk_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.12 0 93.144 0.3 ;
    END
  END lk_data[92]
  PIN lk_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 0 93.768 0.3 ;
    END
  END lk_data[93]
  PIN lk_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.368 0 94.392 0.3 ;
    END
  END lk_data[94]
  PIN lk_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.992 0 95.016 0.3 ;
    END
  END lk_data[95]
  PIN lk_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.568 0 95.592 0.3 ;
    END
  END lk_data[96]
  PIN lk_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 0 96.216 0.3 ;
    END
  END lk_data[97]
  PIN lk_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.816 0 96.84 0.3 ;
    END
  END lk_data[98]
  PIN lk_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 0 97.464 0.3 ;
    END
  END lk_data[99]
  PIN lk_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 0 18.12 0.3 ;
    END
  END lk_data[9]
  PIN lk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.272 0 76.296 0.3 ;
    END
  END lk_valid
  PIN lk_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.232 0 77.256 0.3 ;
    END
  END lk_write
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.248 0 79.272 0.3 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.624 0 144.648 0.3 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.872 0 1.896 0.3 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.3 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.168 0 3.192 0.3 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.84 0 3.864 0.3 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.3 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.648 0 147.672 0.3 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.32 0 148.344 0.3 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 0 149.016 0.3 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 0 149.688 0.3 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.288 0 150.312 0.3 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.184 0 5.208 0.3 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.856 0 5.88 0.3 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.528 0 6.552 0.3 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.2 0 7.224 0.3 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.872 0 7.896 0.3 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.96 0 150.984 0.3 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.632 0 151.656 0.3 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.304 0 152.328 0.3 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.976 0 153 0.3 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.648 0 153.672 0.3 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.16 0 146.184 0.3 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.864 131.049 154.656 131.337 ;
        RECT  0.864 125.649 154.656 125.937 ;
        RECT  0.864 120.249 154.656 120.537 ;
        RECT  0.864 114.849 154.656 115.137 ;
        RECT  0.864 109.449 154.656 109.737 ;
        RECT  0.864 104.049 154.656 104.337 ;
        RECT  0.864 98.649 154.656 98.937 ;
        RECT  0.864 93.249 154.656 93.537 ;
        RECT  0.864 87.849 154.656 88.137 ;
        RECT  0.864 82.449 154.656 82.737 ;
        RECT  0.864 77.049 154.656 77.337 ;
        RECT  0.864 71.649 154.656 71.937 ;
        RECT  0.864 66.249 154.656 66.537 ;
        RECT  0.864 60.849 154.656 61.137 ;
        RECT  0.864 55.449 154.656 55.737 ;
        RECT  0.864 50.049 154.656 50.337 ;
        RECT  0.864 44.649 154.656 44.937 ;
        RECT  0.864 39.249 154.656 39.537 ;
        RECT  0.864 33.849 154.656 34.137 ;
        RECT  0.864 28.449 154.656 28.737 ;
        RECT  0.864 23.049 154.656 23.337 ;
        RECT  0.864 17.649 154.656 17.937 ;
        RECT  0.864 12.249 154.656 12.537 ;
        RECT  0.864 6.849 154.656 7.137 ;
        RECT  0.864 1.449 154.656 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.864 131.433 154.656 131.721 ;
        RECT  0.864 126.033 154.656 126.321 ;
        RECT  0.864 120.633 154.656 120.921 ;
        RECT  0.864 115.233 154.656 115.521 ;
        RECT  0.864 109.833 154.656 110.121 ;
        RECT  0.864 104.433 154.656 104.721 ;
        RECT  0.864 99.033 154.656 99.321 ;
        RECT  0.864 93.633 154.656 93.921 ;
        RECT  0.864 88.233 154.656 88.521 ;
        RECT  0.864 82.833 154.656 83.121 ;
        RECT  0.864 77.433 154.656 77.721 ;
        RECT  0.864 72.033 154.656 72.321 ;
        RECT  0.864 66.633 154.656 66.921 ;
        RECT  0.864 61.233 154.656 61.521 ;
        RECT  0.864 55.833 154.656 56.121 ;
        RECT  0.864 50.433 154.656 50.721 ;
        RECT  0.864 45.033 154.656 45.321 ;
        RECT  0.864 39.633 154.656 39.921 ;
        RECT  0.864 34.233 154.656 34.521 ;
        RECT  0.864 28.833 154.656 29.121 ;
        RECT  0.864 23.433 154.656 23.721 ;
        RECT  0.864 18.033 154.656 18.321 ;
        RECT  0.864 12.633 154.656 12.921 ;
        RECT  0.864 7.233 154.656 7.521 ;
        RECT  0.864 1.833 154.656 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 155.52 135 ;
    LAYER LVTP ;
     RECT  0 0 155.52 135 ;
    LAYER RVTN ;
     RECT  0 0 155.52 135 ;
    LAYER RVTP ;
     RECT  0 0 155.52 135 ;
    LAYER SLVTN ;
     RECT  0 0 155.52 135 ;
    LAYER SLVTP ;
     RECT  0 0 155.52 135 ;
    LAYER M1 ;
     RECT  0 0 155.52 135 ;
    LAYER M2 ;
     RECT  0 0 155.52 135 ;
    LAYER M3 ;
     RECT  0 0 155.52 135 ;
    LAYER M4 ;
     RECT  0 0 155.52 135 ;
    LAYER M5 ;
     RECT  0 0 155.52 135 ;
    LAYER M6 ;
     RECT  0 0 155.52 135 ;
  END
END acl_part
END LIBRARY
