# expect: liveness property "link up, every frame acknowledged and every credit returned" violated
s/^\(  ECHO_SHOWS_RESTART *: \)true;/\1false;/
