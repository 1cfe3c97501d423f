`timescale 1ns / 1fs

package dts_logs_pkg;

  localparam longint OPEN = 64'h3FFF_FFFF_FFFF_FFFF;

  // a level whose changes are known to lie in windows of core cycles
  class level_log;
    typedef struct {
      longint lo;
      longint hi;
      bit value;
    } change_t;

    change_t changes[$];

    function void restart(longint cycle, bit value);
      changes.delete();
      changes.push_back('{cycle, cycle, value});
    endfunction

    function void change(longint lo, longint hi, bit value);
      changes.push_back('{lo, hi, value});
      if (changes.size() > 64) void'(changes.pop_front());
    endfunction

    function void close(longint hi);
      if (changes.size() > 0 && changes[changes.size()-1].hi == OPEN) begin
        changes[changes.size()-1].hi = hi;
      end
    endfunction

    function bit known(longint r, output bit value);
      value = 0;
      foreach (changes[i]) begin
        if (r > changes[i].hi) value = changes[i].value;
        else if (r >= changes[i].lo) return 0;
      end
      return 1;
    endfunction
  endclass

  // a sticky bit: set events in windows, cleared exactly by writes
  class sticky_log;
    typedef struct {
      longint lo;
      longint hi;
      bit maybe;
    } set_t;

    set_t sets[$];
    longint clears[$];

    function void restart(longint cycle);
      sets.delete();
      clears.delete();
      clears.push_back(cycle);
    endfunction

    function void set(longint lo, longint hi, bit maybe);
      sets.push_back('{lo, hi, maybe});
      if (sets.size() > 64) void'(sets.pop_front());
    endfunction

    function void close(longint hi);
      foreach (sets[i]) if (sets[i].hi == OPEN) sets[i].hi = hi;
    endfunction

    function void clear(longint cycle);
      clears.push_back(cycle);
      if (clears.size() > 64) void'(clears.pop_front());
    endfunction

    function bit known(longint r, output bit value);
      longint last_clear;
      bit unsure;
      last_clear = -OPEN;
      foreach (clears[i]) if (clears[i] < r && clears[i] > last_clear) last_clear = clears[i];
      value = 0;
      unsure = (r - last_clear <= 2);
      foreach (sets[i]) begin
        if (sets[i].hi < r && sets[i].lo > last_clear && !sets[i].maybe) value = 1;
        else if (sets[i].lo <= r && sets[i].hi >= last_clear) unsure = 1;
      end
      if (value) return 1;
      return !unsure;
    endfunction
  endclass

  // events that a counter counts, each within a window
  class count_log;
    typedef struct {
      longint lo;
      longint hi;
    } event_t;

    event_t events[$];
    longint settled;

    function void restart();
      events.delete();
      settled = 0;
    endfunction

    function void add(longint lo, longint hi);
      events.push_back('{lo, hi});
      while (events.size() > 64) begin
        void'(events.pop_front());
        settled++;
      end
    endfunction

    function void range(longint r, output longint least, output longint most);
      least = settled;
      most = settled;
      foreach (events[i]) begin
        if (events[i].hi < r) begin
          least++;
          most++;
        end else if (events[i].lo <= r) begin
          most++;
        end
      end
    endfunction
  endclass

endpackage
