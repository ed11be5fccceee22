# rtl targets
