#!/bin/sh
# ----------------------------------------------------------------------------
# mutants.sh : planted parser faults that the smoke test must catch
# ----------------------------------------------------------------------------
set -u
ROOT=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
BUILD=${BUILD:-/var/cache/memmingen-vtep/build/parser/tb}
missed=0
n=0

while IFS= read -r pattern; do
  n=$((n + 1))
  dir=$BUILD/mutant$n
  mkdir -p "$dir"
  sed "$pattern" "$ROOT/rtl/parser/decap_parser.sv" > "$dir/decap_parser.sv"
  if cmp -s "$dir/decap_parser.sv" "$ROOT/rtl/parser/decap_parser.sv"; then
    echo "mutant $n: pattern not found ($pattern)"
    missed=$((missed + 1))
    continue
  fi
  if ! verilator --binary --timing -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
         --top-module tb_decap_parser --Mdir "$dir/obj" -o "$dir/tb" \
         "$ROOT/rtl/vtep_pkg.sv" "$ROOT/rtl/generated/vtep_hash_pkg.sv" \
         "$ROOT/rtl/parser/late_checks.sv" "$dir/decap_parser.sv" \
         "$ROOT/tests/unit/parser/tb_decap_parser.sv" \
         > "$dir/build.log" 2>&1; then
    echo "mutant $n: does not build"
    missed=$((missed + 1))
    continue
  fi
  if "$dir/tb" > "$dir/run.log" 2>&1; then
    echo "mutant $n: not detected ($pattern)"
    missed=$((missed + 1))
  else
    echo "mutant $n: detected, $(grep -c -E '^FAIL|Assertion failed' "$dir/run.log") failed checks"
  fi
done <<'LIST'
s/q + 32'(shift) < 4/q + 32'(shift) <= 4/
s/else if (inner_fail)/else if (1'b0)/
s/near + 5'sd4 <=/near + 5'sd5 <=/
s/checksum == 20'(k \* 65535)/checksum == 20'(k * 65534)/
s/\&\& !eval_tunnel_q \&\& !eval_request_q \&\& (!check_decides/\&\& !eval_request_q \&\& (!check_decides/
s/                  \&\& !(take_data \&\& trailer \&\& !status_sent);/                  ;/
s/realign_clear || tunnel_load || bypass_load;/realign_clear || tunnel_load;/
s/base_load - 8'sd1 : base_prev_stepped/base_load : base_prev_stepped/
s/if (realign_clear || tunnel_load)$/if (realign_clear)/
s/realign_refresh ? avail_stay\[t\] : avail_step\[t\]/avail_step[t]/
s/settle          <= 1'b1;/settle          <= 1'b0;/
s/realign_clear || tunnel_load || bypass_load;/realign_clear || tunnel_load || bypass_load || take_data;/
s/    else if (tag_load)$/    else if (1'b0)/
s/+ 17'({outer_tag, 2'b00});/+ 17'd0;/
s/|bytes\[9:7\] || bytes\[6\] \&\& |bytes\[5:0\]/|bytes[9:6]/
s/assign tag_word = !outer_tag \&\& /assign tag_word = /
s/ \&\& pick_top == 2'd3;/;/
s/            if (eval_tag_q)$/            if (1'b0)/
s/(!stage_valid_next || !slot_count_next\[1\])/(!stage_valid_next || !slot_count[1])/
s/if (pick_write\[q\]\[k\] \&\& !clear_frame)/if (pick_write[q][k] \&\& !clear_pending)/
s/|| type_ipv4 \&\& IPV4_NEXT/|| type_ipv6 \&\& IPV4_NEXT/
s/check_wait <= 2'd3;/check_wait <= 2'd2;/
s/  assign status_go    = !status_good || late_final;/  assign status_go    = 1'b1;/
s/response_valid_local \&\& lookup_pending \&\& !target_out;/response_valid_local \&\& lookup_pending;/
s/: arp_probe  ? capture\[8\*38 +: 32\]/: arp_probe  ? capture[8*28 +: 32]/
s/: source_unspecified ? LOOKUP_ENDPOINT_ONLY/: 1'b0 ? LOOKUP_ENDPOINT_ONLY/
s/\.word_last    (late_last \&\& late_at_end),/.word_last    (late_last),/
s/ \&\& top_lane == 2'd3 \&\& !data_base\[9\]/ \&\& !data_base[9]/
s/\.data_final   (in_ended),/.data_final   (1'b0),/
s/  assign lookup_request.mac      = target_wait ? target_mac : /  assign lookup_request.mac      = /
s/status_data\[ST_OK\]              = status_good \&\& !late_dropped;/status_data[ST_OK]              = status_good;/
s/      report_valid   <= !load_wait;/      report_valid   <= 1'b1;/
s/avail_at\[4\] \&\& (!arp_probe || avail_at\[6\])/avail_at[4]/
s/late_cut_age == 3'd7;/late_cut_age != 3'd0;/
s/copy_bytes\[copy_address\[q\]\] <= pick_rotated\[8\*q +: 8\];/copy_bytes[copy_address[q]] <= pick_rotated[8*q +: 8] ^ 8'(q == 3);/
s/^      if (lookup_response_valid \&\& target_out_copy)$/      if (lookup_response_valid \&\& target_out_copy \&\& 1'b0)/
s/CHECK_TUNNEL: check_need = 3'd5;/CHECK_TUNNEL: check_need = 3'd4;/
s/CHECK_ETHER:  check_need = tag_found ? 3'd4 : 3'd2;/CHECK_ETHER:  check_need = tag_found ? 3'd1 : 3'd2;/
s/      default:      check_need = 3'd2;/      default:      check_need = 3'd1;/
s/assign key_need_now = 3'(7'd4 + key_mark - avail);/assign key_need_now = 3'(7'd3 + key_mark - avail);/
s/pick_index == 5'd9 \&\& !is_v6 || pick_index == 5'd10 \&\& is_v6/pick_index == 5'd8 \&\& !is_v6 || pick_index == 5'd10 \&\& is_v6/
LIST

echo "$((n - missed)) passed, $missed failed"
[ "$missed" -eq 0 ]
