# expect: liveness property "link up, every frame acknowledged and every credit returned" violated
s/^\(  ANSWER_REPEATED_INIT *: \)true;/\1false;/
s/^\(  EVENT_LIMIT *: \)1;/\10;/
