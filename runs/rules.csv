run,commit,layout,clock_trunks,padding,reserved_tracks
signoff-first,3a8f5b7,build/final/haro_fcm.def,42,0,0
signoff-second,da41090,build/final/haro_fcm.def,3,0,0
signoff-final,0032220,build/final/haro_fcm.def,0,0,0
signoff-refactor,d434c2e,build/final/haro_fcm.def,0,0,0
signoff-review-1,8429a5f,build/final/haro_fcm.def,0,0,0
signoff-review-2,9cfcea4,build/final/haro_fcm.def,0,0,0
sign-7,2d42cc4,build/final/haro_fcm.def,0,0,0
sign-8,15c3772,build/final/haro_fcm.def,0,0,0
sign-9,7414368,build/final/haro_fcm.def,0,0,0
sign-10,8a4966c,build/final/haro_fcm.def,0,0,0
sign-11,10aa731-dirty,build/final/haro_fcm.def,0,0,0
sign-12,cf4299b,build/final/haro_fcm.def,0,0,0
sign-15,a838076,build/final/haro_fcm.def,0,0,0
sign-16,a838076,build/eco1/final/haro_fcm.def,0,0,0
sign-17,5fa5c90,build/pwr/final/haro_fcm.def,0,0,0
sign-20,75d022c,build/eco1/final/haro_fcm.def,0,0,0
sign-21,75d022c,build/pwr/final/haro_fcm.def,0,0,0
sign-22,e5c3816,build/pwr/final/haro_fcm.def,0,0,0
sign-23,e5c3816,build/ver/final/haro_fcm.def,0,0,0
grade-0,bed7d59,build/grade/final/haro_fcm.def,0,0,0
grade-1,none,build/grade1/final/haro_fcm.def,0,0,0
grade-3,2d8ac37,build/grade/final/haro_fcm.def,0,0,0
sign-24,3a92e0c,build/ver/final/haro_fcm.def,0,0,0
sign-25,3a92e0c,build/grade/final/haro_fcm.def,0,0,0
fix-1,8f24c69,build/fix/final/haro_fcm.def,0,0,0
fix-2,ed079ec,build/fix/final/haro_fcm.def,0,0,0
sign-26,e44e581,build/fix/final/haro_fcm.def,0,0,0
