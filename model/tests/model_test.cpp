// =============================================================================
// model_test.cpp    Self-checks of the hub reference model
// =============================================================================

#include "hubmodel/hubmodel.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

using namespace hubmodel;

namespace {

// -----------------------------------------------------------------------------
// Check counting
// -----------------------------------------------------------------------------

int passed = 0;
int failed = 0;
std::string group;

void check(bool condition, const std::string& what)
{
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL  %s: %s\n", group.c_str(), what.c_str());
    }
}

void begin(const char* name)
{
    group = name;
    std::printf("----  %s\n", name);
}

std::vector<uint8_t> text_bytes(const char* text)
{
    return std::vector<uint8_t>(text, text + std::strlen(text));
}

std::string bits_of(const BitWriter& w)
{
    std::string s;
    BitReader r(w.bytes().data(), w.bytes().size());
    for (size_t i = 0; i < w.bits(); ++i)
        s += r.get_bit() ? '1' : '0';
    return s;
}

uint16_t symbol_from(const char* text)
{
    uint16_t value = 0;
    for (const char* p = text; *p; ++p)
        if (*p == '0' || *p == '1')
            value = static_cast<uint16_t>((value << 1) | (*p - '0'));
    return value;
}

// Random sorted set of region addresses
std::vector<uint32_t> random_region(Rng& rng, size_t count, unsigned columns = 256)
{
    std::vector<uint32_t> hits;
    for (size_t i = 0; i < count; ++i)
        hits.push_back(static_cast<uint32_t>((rng.below(columns) << 9) | rng.below(512)));
    std::sort(hits.begin(), hits.end());
    hits.erase(std::unique(hits.begin(), hits.end()), hits.end());
    return hits;
}

std::vector<uint8_t> fragment_with_payload(uint16_t id, unsigned link, const std::vector<uint8_t>& payload)
{
    FragmentHeader header;
    header.event_id = id;
    header.plane = static_cast<uint8_t>(link / 4);
    header.region = static_cast<uint8_t>(link % 4);
    std::vector<uint8_t> bytes{static_cast<uint8_t>(id >> 8), static_cast<uint8_t>(id), header_byte2(header)};
    bytes.push_back(crc8(bytes.data(), 3));
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    const uint16_t crc = crc16(bytes.data(), bytes.size());
    bytes.push_back(static_cast<uint8_t>(crc >> 8));
    bytes.push_back(static_cast<uint8_t>(crc));
    return bytes;
}

std::vector<Character> as_characters(const std::vector<uint8_t>& bytes)
{
    std::vector<Character> out{sof_character()};
    for (uint8_t b : bytes)
        out.push_back(data_character(b));
    out.push_back(eof_character());
    return out;
}

FragmentResult decode_characters(unsigned link, const std::vector<Character>& chars, HubTiming& timing)
{
    LinkDecoder decoder(link, timing);
    for (const Character& c : chars)
        decoder.push(c);
    if (decoder.results().empty())
        return FragmentResult();
    return decoder.results().front();
}

// -----------------------------------------------------------------------------
// CRC and exponential Golomb
// -----------------------------------------------------------------------------

void test_crc()
{
    begin("CRC check values");
    const auto check_string = text_bytes("123456789");
    check(crc8(check_string.data(), check_string.size()) == 0xF4, "CRC-8 of 123456789 is 0xF4");
    check(crc16(check_string.data(), check_string.size()) == 0x29B1, "CRC-16/CCITT-FALSE of 123456789 is 0x29B1");

    const auto wrong = text_bytes("123456788");
    check(crc8(wrong.data(), wrong.size()) != 0xF4, "CRC-8 differs on a changed string");
    check(crc16(wrong.data(), wrong.size()) != 0x29B1, "CRC-16 differs on a changed string");
}

void test_exp_golomb()
{
    begin("exponential Golomb code");
    const std::pair<uint32_t, const char*> cases[] = {{0, "1"}, {1, "010"}, {2, "011"}, {3, "00100"}, {6, "00111"},
                                                      {7, "0001000"}};
    for (const auto& c : cases) {
        BitWriter w;
        put_exp_golomb(w, c.first);
        check(bits_of(w) == c.second, "EG(" + std::to_string(c.first) + ") is " + c.second);
        check(exp_golomb_bits(c.first) == std::strlen(c.second), "EG length of " + std::to_string(c.first));
    }
    for (int v = -5; v <= 5; ++v)
        check(unzigzag(zigzag(v)) == v, "zigzag round trip of " + std::to_string(v));
    check(zigzag(-1) == 1 && zigzag(1) == 2 && zigzag(-2) == 3, "zigzag values");

    BitWriter w;
    for (uint32_t v : {0u, 5u, 1000u, 65535u, 4000000000u})
        put_exp_golomb(w, v);
    BitReader r(w.bytes().data(), w.bytes().size());
    bool all = true;
    for (uint32_t v : {0u, 5u, 1000u, 65535u, 4000000000u}) {
        uint32_t got;
        all = all && get_exp_golomb(r, got) && got == v;
    }
    check(all, "EG round trip up to 4e9");

    const uint8_t zeros[2] = {0, 0};
    BitReader z(zeros, 2);
    uint32_t got;
    check(!get_exp_golomb(z, got), "EG read of all-zero bits fails");
}

// -----------------------------------------------------------------------------
// 8b/10b
// -----------------------------------------------------------------------------

void test_8b10b()
{
    begin("8b/10b code");

    // Published symbols, abcdei fghj
    struct Known {
        Character c;
        bool positive;
        const char* symbol;
    };
    const Known known[] = {
        {comma_character(), false, "001111 1010"}, {comma_character(), true, "110000 0101"},
        {sof_character(), false, "110110 1000"},   {sof_character(), true, "001001 0111"},
        {eof_character(), false, "101110 1000"},   {eof_character(), true, "010001 0111"},
        {error_character(), false, "011110 1000"}, {error_character(), true, "100001 0111"},
        {{true, 0x1C}, false, "001111 0100"},      {{true, 0x3C}, false, "001111 1001"},
        {{true, 0xFC}, false, "001111 1000"},      {{true, 0xF7}, false, "111010 1000"},
        {data_character(0x00), false, "100111 0100"}, {data_character(0x00), true, "011000 1011"},
        {data_character(0xB5), false, "101010 1010"}, {data_character(0x4A), false, "010101 0101"},
        {data_character(0xF1), false, "100011 0111"}, {data_character(0xF1), true, "100011 0001"},
        {data_character(0xEB), false, "110100 1110"}, {data_character(0xEB), true, "110100 1000"},
        {data_character(0xF4), false, "001011 0111"}, {data_character(0x07), false, "111000 1011"},
        {data_character(0x07), true, "000111 0100"},  {data_character(0x63), false, "110001 1100"},
        {data_character(0x63), true, "110001 0011"},
    };
    for (const Known& k : known) {
        Encoder8b10b encoder(k.positive);
        const uint16_t symbol = encoder.encode(k.c);
        char name[64];
        std::snprintf(name, sizeof name, "%s%02X with RD%c is %s", k.c.k ? "K " : "D ", k.c.byte,
                      k.positive ? '+' : '-', k.symbol);
        check(symbol == symbol_from(k.symbol), name);
    }

    // Every code under both disparities
    bool balanced = true;
    bool decodes = true;
    std::vector<uint16_t> seen[2];
    for (int start = 0; start < 2; ++start) {
        for (int k = 0; k < 2; ++k) {
            for (int byte = 0; byte < 256; ++byte) {
                const Character c{k == 1, static_cast<uint8_t>(byte)};
                if (c.k && !is_control_code(c.byte))
                    continue;
                Encoder8b10b encoder(start == 1);
                const uint16_t symbol = encoder.encode(c);
                const int disparity = symbol_disparity(symbol);
                if (disparity == 2 && start == 1)
                    balanced = false;
                if (disparity == -2 && start == 0)
                    balanced = false;
                if (disparity != 0 && disparity != 2 && disparity != -2)
                    balanced = false;
                if (encoder.positive() != (disparity == 0 ? start == 1 : disparity > 0))
                    balanced = false;
                Decoder8b10b decoder(start == 1);
                const Decoded8b10b d = decoder.decode(symbol);
                if (d.error() || d.character != c || decoder.positive() != encoder.positive())
                    decodes = false;
                seen[start].push_back(symbol);
            }
        }
        std::sort(seen[start].begin(), seen[start].end());
        check(std::unique(seen[start].begin(), seen[start].end()) == seen[start].end(),
              "the 268 codes are distinct for one starting disparity");
    }
    check(seen[0].size() == 268, "256 data and 12 control codes");
    check(balanced, "every symbol has disparity 0 or 2 against the running disparity");
    check(decodes, "every symbol decodes to its character under both disparities");

    // Random stream: run length, comma only where sent, round trip
    Rng rng(7);
    std::vector<Character> stream;
    for (int i = 0; i < 20000; ++i) {
        const uint64_t draw = rng.below(20);
        if (draw == 0)
            stream.push_back(comma_character());
        else if (draw == 1)
            stream.push_back(sof_character());
        else if (draw == 2)
            stream.push_back(eof_character());
        else
            stream.push_back(data_character(static_cast<uint8_t>(rng.below(256))));
    }
    const std::vector<uint16_t> symbols = encode_symbols(stream);
    const std::vector<bool> line = serialize(symbols);
    size_t run = 1;
    size_t longest = 1;
    for (size_t i = 1; i < line.size(); ++i) {
        run = line[i] == line[i - 1] ? run + 1 : 1;
        longest = std::max(longest, run);
    }
    check(longest <= 5, "no run longer than five bits in a random stream");

    bool comma_only_in_k285 = true;
    for (size_t i = 0; i + 7 <= line.size(); ++i) {
        const bool minus = !line[i] && !line[i + 1] && line[i + 2] && line[i + 3] && line[i + 4] && line[i + 5] && line[i + 6];
        const bool plus = line[i] && line[i + 1] && !line[i + 2] && !line[i + 3] && !line[i + 4] && !line[i + 5] && !line[i + 6];
        if ((minus || plus) && (i % 10 != 0 || !(stream[i / 10] == comma_character())))
            comma_only_in_k285 = false;
    }
    check(comma_only_in_k285, "the comma bit pattern appears only at the start of K28.5");

    Decoder8b10b decoder;
    bool round_trip = true;
    for (size_t i = 0; i < symbols.size(); ++i) {
        const Decoded8b10b d = decoder.decode(symbols[i]);
        if (d.error() || d.character != stream[i])
            round_trip = false;
    }
    check(round_trip, "20,000-character stream decodes without error");
    check(symbol_bits(symbol_from("001111 1010"))[0] == false && symbol_bits(symbol_from("001111 1010"))[2] == true,
          "bit a is sent first");

    // Single bit errors are reported
    size_t detected = 0;
    size_t trials = 0;
    for (size_t index = 100; index < 2100; index += 7) {
        for (unsigned bit = 0; bit < 10; bit += 3) {
            std::vector<uint16_t> broken(symbols.begin(), symbols.begin() + static_cast<long>(index) + 40);
            flip_symbol_bit(broken, index, bit);
            Decoder8b10b d;
            bool error = false;
            for (uint16_t s : broken)
                error = d.decode(s).error() || error;
            ++trials;
            detected += error;
        }
    }
    check(detected == trials, "every injected bit flip is reported as a code or disparity error (" +
                                  std::to_string(detected) + " of " + std::to_string(trials) + ")");

    Decoder8b10b rd_check;
    rd_check.decode(symbol_from("001111 1010"));  // K28.5, RD now positive
    const Decoded8b10b wrong_rd = rd_check.decode(symbol_from("001111 1010"));
    check(wrong_rd.disparity_error && !wrong_rd.code_error, "K28.5 of the wrong disparity is a disparity error");
    Decoder8b10b code_check;
    const Decoded8b10b invalid = code_check.decode(symbol_from("111111 0000"));
    check(invalid.code_error && invalid.character == error_character(), "an invalid symbol is a code error marker");
}

void test_receiver()
{
    begin("link receiver");
    std::vector<Character> chars{comma_character(), comma_character(), comma_character(), sof_character(),
                                 data_character(1), eof_character(), comma_character(), comma_character(),
                                 {true, 0x1C}};
    std::vector<uint16_t> symbols = encode_symbols(chars);
    LinkReceiver receiver;
    std::vector<Character> fifo;
    for (uint16_t s : symbols)
        if (auto c = receiver.push(s))
            fifo.push_back(*c);
    const std::vector<Character> expected{comma_character(), sof_character(), data_character(1), eof_character(),
                                          comma_character(), error_character()};
    check(fifo == expected, "first comma of a run kept, K28.0 becomes an error marker");
}

// -----------------------------------------------------------------------------
// Tree code and decoder rate
// -----------------------------------------------------------------------------

void test_tree()
{
    begin("tree code");

    // Single hit at address 0: seventeen one-bit codes
    BitWriter single;
    encode_tree({0}, kRegionLevels, single);
    check(bits_of(single) == std::string(17, '0'), "hit 0 is seventeen zeros");
    BitWriter top;
    encode_tree({0x1FFFF}, kRegionLevels, top);
    std::string upper;
    for (int i = 0; i < 17; ++i)
        upper += "10";
    check(bits_of(top) == upper, "hit 0x1FFFF is seventeen 10 codes");
    BitWriter pair;
    encode_tree({0, 1}, kRegionLevels, pair);
    check(bits_of(pair) == std::string(16, '0') + "11", "hits 0 and 1 share a 11 leaf code");

    // Largest fragment
    std::vector<uint32_t> largest;
    for (uint32_t i = 0; i < 1024; ++i)
        largest.push_back((i << 7) | 127);
    check(tree_bits(largest, kRegionLevels) == 16382, "largest tree is 16,382 bits");
    const Fragment big = encode_fragment(1, 0, 0, 0, largest);
    check(big.length() == kMaxFragmentCharacters && big.bytes.size() == 2054, "largest fragment is 2,056 characters");
    check(!big.header.truncated, "1,024 hits are not truncated");

    // Random round trips
    Rng rng(11);
    bool all = true;
    for (int trial = 0; trial < 300; ++trial) {
        const auto hits = random_region(rng, 1 + rng.below(trial < 200 ? 40 : 1000), trial % 3 ? 256 : 4);
        BitWriter w;
        encode_tree(hits, kRegionLevels, w);
        BitReader r(w.bytes().data(), w.bytes().size());
        const TreeDecode d = decode_tree(r, kRegionLevels);
        all = all && d.complete && d.bits == w.bits() && d.addresses == hits &&
              w.bits() == tree_bits(hits, kRegionLevels) &&
              encode_fragment(9, 0, 1, 2, hits).length() == fragment_characters(hits);
    }
    check(all, "300 random region trees decode to the same hits");

    // Every finished code string re-encodes to the same bits
    size_t finished = 0;
    bool same = true;
    for (int trial = 0; trial < 3000; ++trial) {
        std::vector<uint8_t> bytes(16);
        for (auto& b : bytes)
            b = static_cast<uint8_t>(rng.next() | (trial % 2 ? 0 : rng.next()));
        BitReader r(bytes.data(), bytes.size());
        const TreeDecode d = decode_tree(r, 5);
        if (!d.complete)
            continue;
        ++finished;
        BitWriter w;
        encode_tree(d.addresses, 5, w);
        BitReader original(bytes.data(), bytes.size());
        same = same && w.bits() == d.bits && original.get(static_cast<unsigned>(std::min<size_t>(d.bits, 64))) ==
                                                 BitReader(w.bytes().data(), w.bytes().size()).get(static_cast<unsigned>(std::min<size_t>(d.bits, 64)));
    }
    check(finished > 100 && same, "random code strings that finish re-encode exactly (" + std::to_string(finished) + ")");

    // Broken input
    std::vector<uint8_t> cut = single.bytes();
    BitReader short_reader(cut.data(), 2);
    check(!decode_tree(short_reader, kRegionLevels).complete, "a tree cut after 16 bits is not complete");
}

void test_decoder_cycles()
{
    begin("decoder cycles");
    check(decoder_cycles(std::vector<uint8_t>(17, 1)).cycles == 5, "seventeen one-bit codes take 5 cycles");
    check(decoder_cycles(std::vector<uint8_t>(8, 2)).cycles == 4, "eight two-bit codes take 4 cycles");
    check(decoder_cycles({1, 2, 1, 2, 1, 2}).cycles == 2, "codes 1,2,1 then 2,1,2 take 2 cycles");
    check(decoder_cycles({2, 1, 2, 1, 2, 1}).cycles == 2, "codes 2,1,2 then 1,2,1 take 2 cycles");
    check(decoder_cycles({1, 1, 1, 2, 2}).cycles == 2, "a two-bit code after three bits still fits the window");

    Rng rng(5);
    bool rule = true;
    for (int trial = 0; trial < 200; ++trial) {
        const auto hits = random_region(rng, 1 + rng.below(50));
        BitWriter w;
        encode_tree(hits, kRegionLevels, w);
        BitReader r(w.bytes().data(), w.bytes().size());
        const TreeDecode d = decode_tree(r, kRegionLevels);
        const unsigned cycles = decoder_cycles(d.code_lengths).cycles;
        rule = rule && d.bits <= 5 * cycles && d.bits >= 4 * (cycles - 1) + 1;
    }
    check(rule, "every cycle but the last uses four or five bits");
}

// -----------------------------------------------------------------------------
// Fragments and the decoder checks
// -----------------------------------------------------------------------------

void test_fragments()
{
    begin("fragment encoder and checks");
    HubTiming timing;
    timing.current.crossing = 100000;
    const uint16_t id = static_cast<uint16_t>(100000 - 40);
    Rng rng(3);
    const unsigned link = 6;
    const auto hits = random_region(rng, 30);

    // Round trip through 8b/10b and the receiver
    const Fragment fragment = encode_fragment(id, 0, link / 4, link % 4, hits);
    std::vector<Character> line{comma_character(), comma_character()};
    const auto chars = fragment.characters();
    line.insert(line.end(), chars.begin(), chars.end());
    line.push_back(comma_character());
    LinkReceiver receiver;
    LinkDecoder decoder(link, timing);
    for (uint16_t s : encode_symbols(line))
        if (auto c = receiver.push(s))
            decoder.push(*c);
    check(decoder.results().size() == 1, "one result per fragment");
    if (!decoder.results().empty()) {
        const FragmentResult& r = decoder.results().front();
        check(r.published && !r.dropped(), "clean fragment is published and kept");
        check(r.hits == hits, "hits come back in tree order");
        check(r.event_id == 100000 - 40, "ID extended to the crossing");
        check(r.characters == fragment.length(), "character count from SOF to EOF");
        check(timing.latency[link] == 56, "latency lowered to T - ID + M");
    }
    check(decoder.idle(), "link idle after EOF and a comma");

    // Truncation
    std::vector<uint32_t> many;
    for (uint32_t i = 0; i < 1500; ++i)
        many.push_back(i * 3);
    const Fragment truncated = encode_fragment(id, 0, link / 4, link % 4, many);
    check(truncated.header.truncated && truncated.hits.size() == 1024 && truncated.hits.back() == 1023 * 3,
          "1,500 hits send the first 1,024 with the truncated bit");
    HubTiming t2 = timing;
    const FragmentResult tr = check_fragment(link, truncated.bytes, t2);
    check(!tr.dropped() && tr.header.truncated && tr.hits.size() == 1024, "truncated fragment passes the checks");

    // One broken input per cause
    auto cause_on = [&](const std::vector<Character>& c, unsigned on_link) {
        HubTiming t = timing;
        return decode_characters(on_link, c, t);
    };
    auto cause_of = [&](const std::vector<Character>& c) { return cause_on(c, link); };
    const std::vector<Character> good = as_characters(fragment.bytes);

    auto header_bad = good;
    flip_character_bit(header_bad, 1, 0);
    FragmentResult r = cause_of(header_bad);
    check(r.cause == DropCause::header_crc && !r.published, "header CRC: not published");

    r = cause_on(good, link + 1);
    check(r.cause == DropCause::source && !r.published, "source: wrong link");

    {
        const Fragment other_epoch = encode_fragment(id, 5, link / 4, link % 4, hits);
        r = cause_of(other_epoch.characters());
        check(r.cause == DropCause::epoch && !r.published, "epoch: neither current nor previous");
    }
    {
        const Fragment old = encode_fragment(static_cast<uint16_t>(100000 - 10000), 0, link / 4, link % 4, hits);
        r = cause_of(old.characters());
        check(r.cause == DropCause::window && !r.published, "window: dropped before publication");
    }

    auto payload_bad = good;
    flip_character_bit(payload_bad, 7, 3);
    r = cause_of(payload_bad);
    check(r.cause == DropCause::payload_crc && r.published, "payload CRC");

    auto marker = good;
    replace_character(marker, 6, error_character());
    r = cause_of(marker);
    check(r.cause == DropCause::code_error && r.published, "code error marker inside the payload");

    auto cut = std::vector<Character>(good.begin(), good.begin() + 8);
    cut.insert(cut.end(), good.begin(), good.end());
    {
        HubTiming t = timing;
        LinkDecoder d(link, t);
        for (const Character& c : cut)
            d.push(c);
        check(d.results().size() == 2 && d.results()[0].cause == DropCause::cut_off && d.results()[0].published &&
                  !d.results()[1].dropped(),
              "cut off by a SOF, and the next fragment is kept");
    }
    {
        HubTiming t = timing;
        LinkDecoder d(link, t);
        for (size_t i = 0; i < 8; ++i)
            d.push(good[i]);
        d.fifo_reset();
        check(d.results().size() == 1 && d.results()[0].cause == DropCause::cut_off, "cut off by a FIFO reset");
    }

    BitWriter tree;
    encode_tree(hits, kRegionLevels, tree);
    auto long_payload = tree.bytes();
    long_payload.push_back(0);
    r = cause_of(as_characters(fragment_with_payload(id, link, long_payload)));
    check(r.cause == DropCause::tree_length, "tree length: a byte after the tree");

    auto short_payload = tree.bytes();
    short_payload.pop_back();
    r = cause_of(as_characters(fragment_with_payload(id, link, short_payload)));
    check(r.cause == DropCause::tree_length, "tree length: tree does not end in the payload");

    auto padded = tree.bytes();
    const bool room = tree.bits() % 8 != 0;
    if (room)
        padded.back() |= 1;
    r = cause_of(as_characters(fragment_with_payload(id, link, padded)));
    check(!room || r.cause == DropCause::tree_length, "tree length: padding bit set");

    std::vector<uint32_t> too_many;
    for (uint32_t i = 0; i < 1025; ++i)
        too_many.push_back(i * 5);
    BitWriter big_tree;
    encode_tree(too_many, kRegionLevels, big_tree);
    r = cause_of(as_characters(fragment_with_payload(id, link, big_tree.bytes())));
    check(r.cause == DropCause::too_many_hits && r.published, "too many hits: 1,025");

    auto in_header = good;
    replace_character(in_header, 2, error_character());
    r = cause_of(in_header);
    check(r.cause == DropCause::header_crc && !r.published, "error marker in the header drops it unpublished");

    // Previous epoch
    HubTiming epochs = timing;
    epochs.event_id_reset();
    epochs.advance(100);
    const Fragment late = encode_fragment(static_cast<uint16_t>(100000 + 30), 0, link / 4, link % 4, hits);
    const FragmentResult lr = check_fragment(link, late.bytes, epochs);
    check(!lr.dropped() && lr.previous_epoch && lr.event_id == 100030, "previous epoch keeps its old IDs");
    const Fragment fresh = encode_fragment(60, 1, link / 4, link % 4, hits);
    const FragmentResult fr = check_fragment(link, fresh.bytes, epochs);
    check(!fr.dropped() && !fr.previous_epoch && fr.event_id == ((uint64_t{1} << 32) | 60), "current epoch gets reset count 1");
}

void test_extension()
{
    begin("event-ID extension");
    Extension e = extend_event_id(0x1234, 0x51234 + 100, 100, 16, 4096);
    check(e.accepted && e.crossing == 0x51234, "ID at T - L");
    e = extend_event_id(0x1234 + 16, 0x51234 + 100, 100, 16, 4096);
    check(e.accepted && e.crossing == 0x51234 + 16, "ID at T - L + M");
    e = extend_event_id(0x1234 + 17, 0x51234 + 100, 100, 16, 4096);
    check(!e.accepted && e.crossing == 0x51234 + 17 - 65536, "ID past T - L + M folds back and is refused");
    e = extend_event_id(static_cast<uint16_t>(0x51234 - 4096), 0x51234 + 100, 100, 16, 4096);
    check(e.accepted, "ID at T - L - W is accepted");
    e = extend_event_id(static_cast<uint16_t>(0x51234 - 4097), 0x51234 + 100, 100, 16, 4096);
    check(!e.accepted, "ID below T - L - W is refused");
    e = extend_event_id(60000, 100, 50, 16, 4096);
    check(!e.accepted, "ID before the start of the epoch is refused");
    check(lowered_latency(1000, 1040, 256, 16) == 56 && lowered_latency(1000, 1300, 256, 16) == 256,
          "latency lowered only by an earlier header");
}

void test_closing()
{
    begin("closing rules");
    std::array<LinkView, kLinks> links{};
    for (auto& l : links) {
        l.has_header = true;
        l.header_id = 200;
        l.header_current = true;
    }
    CloseDecision d = close_event(100, false, links, false, 0);
    check(d.closed && !d.flags.link_word(), "every link has a later header");

    links[3].has_header = false;
    links[3].idle = true;
    links[3].t_minus_l = 99;
    d = close_event(100, false, links, false, 0);
    check(!d.closed, "idle link with T - L before X keeps it open");
    links[3].t_minus_l = 100;
    d = close_event(100, false, links, false, 0);
    check(d.closed, "idle link with T - L at X closes it");

    links[5].header_id = 100;
    d = close_event(100, false, links, true, 1u << 5);
    check(d.closed && d.flags.incomplete == (1u << 5) && d.flags.dropped == (1u << 5), "window passed: incomplete");

    links[5].header_id = 200;
    links[9].missing = true;
    d = close_event(100, false, links, false, 0);
    check(d.closed && d.flags.missing == (1u << 9), "missing link closes and is flagged");

    LinkView previous;
    previous.has_header = true;
    previous.header_current = true;
    previous.header_id = 3;
    check(link_closes(0xFFFF0000, true, previous) == LinkClose::later_header, "current-epoch header closes a previous-epoch X");
    check(window_passed(100, 100 + 256 + 4096 + 1, 256, 4096) && !window_passed(100, 100 + 256 + 4096, 256, 4096),
          "window passes X one crossing after T - L - W reaches it");
}

// -----------------------------------------------------------------------------
// Clusters
// -----------------------------------------------------------------------------

std::vector<uint32_t> pixels(std::initializer_list<std::pair<unsigned, unsigned>> list)
{
    std::vector<uint32_t> out;
    for (const auto& p : list)
        out.push_back(plane_address(p.first, p.second));
    std::sort(out.begin(), out.end());
    return out;
}

void test_clusters()
{
    begin("cluster labelling");

    // U shape: two arms that meet only at the bottom
    auto u = pixels({{10, 5}, {10, 6}, {10, 7}, {11, 7}, {12, 7}, {12, 6}, {12, 5}});
    Labelling l = label_clusters(u);
    check(l.clusters.size() == 1 && l.clusters[0].count == 7, "U shape is one cluster");

    // U opening the other way, arms first in tree order
    auto n = pixels({{20, 5}, {21, 5}, {22, 5}, {20, 6}, {20, 7}, {22, 6}, {22, 7}});
    l = label_clusters(n);
    check(l.clusters.size() == 1, "U shape joined at its first column is one cluster");
    auto late_join = pixels({{30, 1}, {30, 9}, {31, 2}, {31, 8}, {32, 3}, {32, 7}, {33, 4}, {33, 6}, {34, 5}});
    l = label_clusters(late_join);
    check(l.clusters.size() == 1 && l.label[1] == 0, "V shape joined at its last pixel is one cluster");

    // Corner contact across the boundary of regions 0 and 1
    auto corner = pixels({{255, 10}, {256, 11}});
    l = label_clusters(corner);
    check(l.clusters.size() == 1 && region_of(corner[0]) == 0 && region_of(corner[1]) == 1,
          "corner-only contact across a region boundary joins");
    auto corner_down = pixels({{511, 10}, {512, 9}});
    check(label_clusters(corner_down).clusters.size() == 1, "corner contact upward across a boundary joins");
    auto apart = pixels({{255, 10}, {256, 12}});
    check(label_clusters(apart).clusters.size() == 2, "a gap of one row across the boundary splits");
    auto column_gap = pixels({{100, 10}, {102, 10}});
    check(label_clusters(column_gap).clusters.size() == 2, "a gap of one column splits");
    auto row_edge = pixels({{40, 511}, {41, 0}});
    check(label_clusters(row_edge).clusters.size() == 2, "rows 511 and 0 of the next column are not neighbours");

    // Interleaved clusters give a negative step
    auto interleaved = pixels({{50, 10}, {50, 20}, {51, 11}, {51, 21}, {52, 12}});
    l = label_clusters(interleaved);
    check(l.clusters.size() == 2 && l.clusters[0] == Cluster{0, 3} && l.clusters[1] == Cluster{1, 2},
          "interleaved clusters numbered by first hit");
    const auto entries = cluster_entries(l.clusters);
    check(entries[1].step == 1 && entries[1].size == 2, "lane entry step counts hits");
    BitWriter w;
    encode_cluster_list(l.clusters, w);
    check(bits_of(w) == "011" "00100" "010", "cluster list EG(2) EG(zigzag(1 - 3)) EG(1)");
    BitReader r(w.bytes().data(), w.bytes().size());
    std::vector<Cluster> back;
    check(decode_cluster_list(r, 5, back).empty() && back == l.clusters, "cluster list round trip");

    // Broken lists
    BitReader r2(w.bytes().data(), w.bytes().size());
    check(!decode_cluster_list(r2, 4, back).empty(), "counts above the hit count fail");
    const uint8_t backward[1] = {0x90};  // EG(0), then a step of -1: EG(zigzag(-1 - 1))
    BitReader r3(backward, 1);
    check(!decode_cluster_list(r3, 3, back).empty(), "a step back to an earlier hit fails");
}

// -----------------------------------------------------------------------------
// Records and MEPs
// -----------------------------------------------------------------------------

EventRecordInput random_event(Rng& rng, uint64_t id)
{
    EventRecordInput e;
    e.event_id = id;
    e.calibration = rng.below(10) == 0;
    for (unsigned p = 0; p < kPlanes; ++p) {
        if (rng.below(3) == 0)
            continue;
        std::vector<uint32_t> plane;
        const size_t clusters = 1 + rng.below(6);
        for (size_t c = 0; c < clusters; ++c) {
            const unsigned col = static_cast<unsigned>(rng.below(kColumns - 3));
            const unsigned row = static_cast<unsigned>(rng.below(kRows - 3));
            for (size_t h = 0; h < 1 + rng.below(5); ++h)
                plane.push_back(plane_address(col + static_cast<unsigned>(rng.below(3)), row + static_cast<unsigned>(rng.below(3))));
        }
        std::sort(plane.begin(), plane.end());
        plane.erase(std::unique(plane.begin(), plane.end()), plane.end());
        e.planes[p] = plane;
    }
    if (rng.below(8) == 0)
        e.flags.dropped = static_cast<uint16_t>(1u << rng.below(16));
    if (rng.below(8) == 0)
        e.flags.incomplete = static_cast<uint16_t>(rng.below(65536) | 1);
    if (rng.below(8) == 0)
        e.flags.missing = static_cast<uint16_t>(1u << rng.below(16));
    bool any = false;
    for (const auto& p : e.planes)
        any = any || !p.empty();
    if (!any)
        e.flags.dropped |= 1;
    return e;
}

bool same_record(const ParsedRecord& r, const EventRecordInput& e)
{
    if (r.event_id != e.event_id || r.calibration != e.calibration || !(r.flags == e.flags))
        return false;
    for (unsigned p = 0; p < kPlanes; ++p) {
        if (r.plane[p].hits != e.planes[p])
            return false;
        if (r.plane[p].clusters != label_clusters(e.planes[p]).clusters)
            return false;
    }
    return true;
}

void test_records()
{
    begin("event records");
    Rng rng(21);
    bool all = true;
    for (int i = 0; i < 500; ++i) {
        const EventRecordInput e = random_event(rng, 0x0300000000ULL + static_cast<uint64_t>(i) * 7);
        const auto bytes = event_record(e);
        ParsedRecord r;
        const auto errors = parse_record(bytes.data(), bytes.size(), r);
        all = all && errors.empty() && same_record(r, e) && bytes.size() % 8 == 0 &&
              event_record_bytes(e) == bytes.size();
    }
    check(all, "500 random records parse back to the same hits, clusters and flags");

    // Header word layout
    EventRecordInput e;
    e.event_id = 0x12345678ABULL;
    e.calibration = true;
    e.planes[2] = {plane_address(0, 0)};
    e.flags.dropped = 0x8001;
    const auto bytes = event_record(e);
    check(bytes.size() == 24, "one hit with a link word is 24 bytes");
    const uint64_t h = get_word(bytes.data());
    check((h >> 50) == 3 && ((h >> 49) & 1) && !((h >> 48) & 1) && ((h >> 44) & 15) == 4 && ((h >> 41) & 7) == 1 &&
              (h & 0xFFFFFFFFFFULL) == 0x12345678ABULL,
          "header word fields");
    check(get_word(bytes.data() + 8) == 0x0000000080010000ULL, "link word holds the dropped mask in 31:16");
    check(bytes[16] == 0x00 && bytes[17] == 0x00 && bytes[18] == 0x10, "plane tree of hit 0 then EG(0)");

    // Broken records
    auto check_broken = [](std::vector<uint8_t> broken, const char* what) {
        ParsedRecord r;
        const auto errors = parse_record(broken.data(), broken.size(), r);
        check(!errors.empty(), std::string("broken record fails: ") + what);
    };
    EventRecordInput plain = random_event(rng, 99);
    plain.flags = EventFlags();
    plain.planes[0] = pixels({{3, 3}, {3, 4}, {9, 9}});
    const auto good = event_record(plain);
    {
        ParsedRecord r;
        check(parse_record(good.data(), good.size(), r).empty(), "the unbroken record parses clean");
    }
    auto b = good;
    b[0] ^= 0x02;
    check_broken(b, "length field");
    b = good;
    b.back() |= 1;
    check_broken(b, "padding not zero");
    b = good;
    b[2] |= 0x02;
    check_broken(b, "dropped bit without a link word");
    b = good;
    b[2] &= 0x0F;
    check_broken(b, "no planes and no dropped flag");
    b = good;
    b.resize(b.size() - 8);
    check_broken(b, "cut short");

    // Cluster list that disagrees with the hits: claim two clusters for one
    EventRecordInput one;
    one.event_id = 5;
    one.planes[0] = pixels({{3, 3}, {3, 4}});
    BitWriter w;
    encode_tree(one.planes[0], kPlaneLevels, w);
    encode_cluster_list({{0, 1}, {1, 1}}, w);
    std::vector<uint8_t> forged;
    put_word(forged, record_header(16, one));
    forged.insert(forged.end(), w.bytes().begin(), w.bytes().end());
    forged.resize(16, 0);
    check_broken(forged, "cluster list differs from the hit map");
}

void test_meps()
{
    begin("MEP packing and parsing");
    for (size_t size : {kMepDefaultBytes, kMepSmallBytes}) {
        Rng rng(33);
        Packer packer({size, 7, kHosts});
        std::vector<EventRecordInput> events;
        for (int i = 0; i < 3000; ++i)
            events.push_back(random_event(rng, static_cast<uint64_t>(i)));

        // Two records longer than a whole MEP
        for (int big : {1000, 2000}) {
            EventRecordInput& e = events[static_cast<size_t>(big)];
            for (unsigned p = 0; p < kPlanes; ++p) {
                e.planes[p].clear();
                for (unsigned c = 0; c < 1000; ++c) {
                    e.planes[p].push_back(plane_address(c, (c * 37) % 400));
                    e.planes[p].push_back(plane_address(c, (c * 37) % 400 + 100));
                }
                std::sort(e.planes[p].begin(), e.planes[p].end());
            }
        }
        size_t longest = 0;
        for (const auto& e : events) {
            const auto record = event_record(e);
            longest = std::max(longest, record.size());
            packer.add(record, e.event_id, false, 0.0);
        }
        packer.flush(0.0);
        check(longest > size, "test holds a record longer than a " + std::to_string(size) + "-byte MEP");

        std::vector<MepParser> parsers(kHosts, MepParser(size));
        std::vector<ParsedRecord> records;
        bool clean = true;
        bool round_robin = true;
        unsigned expected_host = 0;
        bool in_part = false;
        for (const Mep& mep : packer.closed()) {
            ParsedMep parsed;
            const auto errors = parsers[mep.host].parse(mep.bytes, parsed);
            for (const auto& e : errors)
                std::printf("      %s\n", e.c_str());
            clean = clean && errors.empty() && parsed.header.source == 7;
            if (!in_part) {
                round_robin = round_robin && mep.host == expected_host;
                expected_host = (expected_host + 1) % kHosts;
            }
            in_part = parsed.ends_in_part;
            for (auto& r : parsed.records)
                records.push_back(std::move(r));
        }
        check(clean, std::to_string(size) + "-byte MEPs parse without error");
        check(round_robin, std::to_string(size) + "-byte MEPs go round robin, parts on one host");
        bool same = records.size() == events.size();
        for (size_t i = 0; same && i < records.size(); ++i)
            same = same_record(records[i], events[i]);
        check(same, std::to_string(size) + "-byte MEPs carry every record in order");
        bool fits = true;
        for (const Mep& mep : packer.closed())
            fits = fits && mep.bytes.size() <= size;
        check(fits, "no MEP above " + std::to_string(size) + " bytes");
    }

    // Closing rules
    Packer packer({kMepSmallBytes, 0, kHosts});
    std::vector<uint8_t> record(8, 0);
    record[0] = static_cast<uint8_t>((8 << 1) >> 8);
    record[1] = static_cast<uint8_t>(8 << 1);
    for (int i = 0; i < 181; ++i)
        packer.add(record, 0, false, 0.0);
    check(packer.closed().empty() && packer.open_bytes() == kMepSmallBytes, "181 words fill a 1,472-byte MEP exactly");
    packer.add(record, 0, false, 1.0);
    check(packer.closed().size() == 1 && packer.closed().back().header.records == 181, "the next record closes it");
    packer.close_by_age(2.0, 0.5);
    check(packer.closed().size() == 2 && (packer.closed().back().header.flags & kFlagAge), "closed by age");
    packer.add(record, 0, false, 3.0);
    packer.add(record, 1, true, 3.0);
    check(packer.closed().size() == 3 && (packer.closed().back().header.flags & kFlagResync), "closed at a resync");
    const Mep hello = packer.header_only(1);
    ParsedMep parsed;
    MepParser fresh;
    check(fresh.parse(hello.bytes, parsed).empty() && parsed.header.flags == kFlagHeaderOnly, "header-only MEP parses");

    // Broken MEPs
    Packer p2({kMepDefaultBytes, 0, kHosts});
    Rng rng(4);
    for (int i = 0; i < 5; ++i)
        p2.add(event_record(random_event(rng, static_cast<uint64_t>(i))), static_cast<uint64_t>(i), false, 0.0);
    p2.flush(0.0);
    const std::vector<uint8_t> good = p2.closed().front().bytes;
    auto broken_fails = [&](std::vector<uint8_t> bytes, const char* what) {
        MepParser parser;
        ParsedMep m;
        check(!parser.parse(bytes, m).empty(), std::string("broken MEP fails: ") + what);
    };
    {
        MepParser parser;
        check(parser.parse(good, parsed).empty(), "the unbroken MEP parses clean");
    }
    auto b = good;
    b[0] = 2;
    broken_fails(b, "version");
    b = good;
    b.resize(b.size() - 8);
    broken_fails(b, "length");
    b = good;
    b[11] ^= 1;
    broken_fails(b, "record count");
    b = good;
    b[23] ^= 1;
    broken_fails(b, "first event");
    b = good;
    b[3] |= 0x10;
    broken_fails(b, "continuation flag without a part");
    b = good;
    b[24] ^= 0x04;
    broken_fails(b, "record length");
    {
        MepParser parser;
        ParsedMep m;
        parser.parse(good, m);
        check(!parser.parse(good, m).empty(), "broken MEP fails: repeated sequence number");
    }
}

void test_credits()
{
    begin("credits");
    CreditState credit;
    check(!credit.may_send(0), "no credit before a grant");
    check(credit.grant(1, 10, 0) == CreditState::Grant::accepted && credit.may_send(10) && !credit.may_send(11),
          "grant 10 allows MEP 10, not 11");
    check(credit.grant(1, 8, 0) == CreditState::Grant::repeated && credit.last_grant() == 10, "older grant ignored");
    check(credit.grant(1, 10, 0) == CreditState::Grant::repeated, "repeated grant ignored");
    check(credit.grant(1, 80, 0) == CreditState::Grant::too_far, "grant more than 64 ahead ignored");
    check(credit.grant(1, 64, 0) == CreditState::Grant::accepted, "grant 64 ahead accepted");
    check(credit.grant(0, 100, 90) == CreditState::Grant::old_epoch, "older epoch ignored");
    check(credit.grant(2, 5, 5) == CreditState::Grant::accepted && credit.last_grant() == 5,
          "newer epoch replaces the grant without the serial test");
    CreditState wrap;
    wrap.grant(0, 0xFFFFFFF0u, 0xFFFFFFF0u);
    check(wrap.grant(0, 0x00000010u, 0xFFFFFFF0u) == CreditState::Grant::accepted && wrap.may_send(0xFFFFFFFFu) &&
              wrap.may_send(0x10),
          "serial order across the wrap");
}

// -----------------------------------------------------------------------------
// Traffic and the whole link path
// -----------------------------------------------------------------------------

uint64_t fnv(uint64_t hash, uint64_t value)
{
    for (int i = 0; i < 8; ++i) {
        hash ^= (value >> (8 * i)) & 0xFF;
        hash *= 0x100000001B3ULL;
    }
    return hash;
}

void test_traffic()
{
    begin("traffic generator");
    TrafficConfig config;
    config.mu = 0.5;
    config.seed = 1;
    TrafficGenerator a(config);
    TrafficGenerator b(config);
    uint64_t hash = 0xCBF29CE484222325ULL;
    bool same = true;
    double hits = 0;
    double tracks = 0;
    const int crossings = 20000;
    for (int i = 0; i < crossings; ++i) {
        const Crossing x = a.next();
        const Crossing y = b.next();
        same = same && x.planes == y.planes;
        tracks += x.tracks;
        for (const auto& plane : x.planes) {
            hits += static_cast<double>(plane.size());
            for (uint32_t h : plane)
                hash = fnv(hash, h);
        }
    }
    check(same, "same seed, same crossings");
    std::printf("      reference mu 0.5 seed 1, 20,000 crossings: hash %016llX\n", static_cast<unsigned long long>(hash));
    check(hash == 0xF53949194BA4BD4EULL, "crossings match the recorded hash");
    check(tracks / crossings > 0.48 && tracks / crossings < 0.52, "Poisson mean near mu");
    const double per_plane = hits / crossings / 4;
    check(per_plane > 0.5 * 3.14 * 0.9 && per_plane < 0.5 * 3.14 + 0.2, "hits per plane near mu x 3.14 + noise");

    double sum = 0;
    Rng rng(9);
    for (int i = 0; i < 100000; ++i)
        sum += rng.poisson(20.0);
    check(sum / 100000 > 19.9 && sum / 100000 < 20.1, "Poisson mean 20 above the split step");
    check(portable_exp(-1.0) > 0.36787944117 && portable_exp(-1.0) < 0.36787944118, "portable exp(-1)");

    // Boundary tracks straddle
    TrafficConfig boundary;
    boundary.mu = 2.0;
    boundary.noise_probability = 0;
    TrafficGenerator g(boundary);
    std::array<unsigned, 4> straddling{};
    for (int i = 0; i < 2000; ++i) {
        const Crossing x = g.next();
        for (const auto& plane : x.planes) {
            const Labelling l = label_clusters(plane);
            for (const Cluster& c : l.clusters) {
                unsigned regions = 0;
                for (size_t h = 0; h < plane.size(); ++h)
                    if (l.label[h] == static_cast<uint32_t>(&c - &l.clusters[0]))
                        regions |= 1u << region_of(plane[h]);
                for (unsigned r = 0; r < 3; ++r)
                    if ((regions >> r & 3) == 3)
                        ++straddling[r];
            }
        }
    }
    check(straddling[0] > 50 && straddling[1] > 50 && straddling[2] > 50, "every boundary carries straddling clusters");

    // Stress profiles
    TrafficConfig burst;
    burst.profile = Profile::high_multiplicity;
    TrafficGenerator h(burst);
    const Crossing first = h.next();
    const Crossing second = h.next();
    check(first.tracks == 17 && second.planes[0].empty() && first.planes[0].size() > 100,
          "high multiplicity: 17 tracks of 3 x 3 then quiet crossings");
    TrafficConfig dense;
    dense.profile = Profile::dense;
    TrafficGenerator d(dense);
    const Crossing dense_first = d.next();
    bool ten = true;
    for (const auto& plane : dense_first.planes)
        ten = ten && plane.size() > 60 && plane.size() <= 90;
    check(ten, "dense: ten 3 x 3 clusters in every plane");

    // One-hit pattern, read back through the link of each hit
    Profile parsed = Profile::reference;
    check(parse_profile("one-hit", parsed) && parsed == Profile::one_hit, "one-hit profile known by its name");
    TrafficConfig one;
    one.profile = Profile::one_hit;
    one.seed = 3;
    TrafficGenerator o(one);
    bool pattern = true;
    double characters = 0;
    const uint64_t pattern_crossings = 8 * 512;
    for (uint64_t c = 0; c < pattern_crossings; ++c) {
        const Crossing x = o.next();
        unsigned hits = 0;
        for (unsigned link = 0; link < kLinks; ++link) {
            const std::vector<uint32_t> region = region_hits(x.planes[link / kRegions], link % kRegions);
            hits += static_cast<unsigned>(region.size());
            characters += static_cast<double>(fragment_characters(region));
            if (region.empty())
                continue;
            pattern = pattern && link == c % 16 && column_of(region.front()) == c % 256 && row_of(region.front()) == c % 512;
        }
        pattern = pattern && hits == (c % 16 < 14 ? 1u : 0u);
    }
    check(pattern, "one hit: crossing c has exactly one hit when c mod 16 is below 14, on link c mod 16, at column "
                   "c mod 256 and row c mod 512 of its region");
    const double one_load = characters / (kLinks * pattern_crossings * (static_cast<double>(kTicksPerCrossing) / kTicksPerSlot));
    std::printf("      one-hit, eight periods of 512 crossings: link load %.6f\n", one_load);
    check(std::fabs(one_load - 0.792236) < 1e-6, "one hit: link load matches the recorded value");
}

void test_front_end_queue()
{
    begin("front-end queue");
    FrontEndQueue queue;
    const std::vector<Character> first{sof_character(), data_character(1), eof_character()};
    const std::vector<Character> second{sof_character(), data_character(2), eof_character()};
    queue.push(12, first);
    queue.push(13, second);
    queue.push(60, first);
    const auto out = queue.run_until(16);
    check(out[0].character == comma_character() && out[1].character == comma_character() &&
              out[2].character == comma_character(),
          "commas until the fragment is ready at slot 3");
    check(out[3].character == sof_character() && out[5].character == eof_character() &&
              out[6].character == sof_character() && out[8].character == eof_character(),
          "fragments back to back");
    check(out[9].character == comma_character() && out[12].character == sof_character() && out[12].slot == 12,
          "comma only while the queue is empty");
}

// Generator to MEPs through front ends, 8b/10b, receivers, decoders and the packer
void test_link_path()
{
    begin("whole link path");
    FrontEndConfig config;
    config.traffic.mu = 0.1;
    config.traffic.seed = 77;
    config.traffic.calibration_period = 97;
    config.latency_ticks = 40;
    config.crossings = 3000;
    FrontEnds front_ends(config);

    HubTiming timing;
    timing.max_latency = 4096;
    timing.latency.fill(4096);
    std::vector<LinkDecoder> decoders;
    decoders.reserve(kLinks);
    for (unsigned link = 0; link < kLinks; ++link)
        decoders.emplace_back(link, timing);
    std::array<LinkReceiver, kLinks> receivers;
    IdealBuilder built;
    IdealBuilder expected;

    uint64_t slot = 0;
    while (!front_ends.idle() || slot < 20000) {
        const FrontEnds::Slot s = front_ends.next();
        slot = s.slot;
        timing.current.crossing = static_cast<int64_t>(s.slot * kTicksPerSlot / kTicksPerCrossing);
        for (unsigned link = 0; link < kLinks; ++link) {
            if (auto c = receivers[link].push(s.symbols[link]))
                decoders[link].push(*c);
            auto& results = decoders[link].results();
            while (!results.empty()) {
                built.add(link, results.front());
                results.pop_front();
            }
        }
    }
    for (const Crossing& crossing : front_ends.crossings()) {
        expected.add_crossing(crossing, 0);
        if (crossing.calibration)
            built.mark_calibration(crossing.number);
    }

    const auto want = expected.take_all();
    const auto got = built.take_all();
    bool same = want.size() == got.size();
    for (size_t i = 0; same && i < want.size(); ++i)
        same = want[i].event_id == got[i].event_id && want[i].planes == got[i].planes &&
               want[i].calibration == got[i].calibration && got[i].flags == EventFlags() &&
               event_record(want[i]) == event_record(got[i]);
    check(same, "records through the link path equal records from the crossings (" + std::to_string(got.size()) +
                    " events)");
    bool all_idle = true;
    for (const auto& d : decoders)
        all_idle = all_idle && d.idle();
    check(all_idle, "every link idle at the end");

    // Through MEPs and back
    Packer packer({kMepDefaultBytes, 1, kHosts});
    for (const auto& e : got)
        packer.add(event_record(e), e.event_id, false, 0.0);
    packer.flush(0.0);
    std::vector<MepParser> parsers(kHosts);
    size_t index = 0;
    bool match = true;
    for (const Mep& mep : packer.closed()) {
        ParsedMep parsed;
        match = match && parsers[mep.host].parse(mep.bytes, parsed).empty();
        for (const ParsedRecord& r : parsed.records)
            match = match && index < want.size() && same_record(r, want[index++]);
    }
    check(match && index == want.size(), "parsed MEPs give back every hit and cluster of the crossings");
}

}  // namespace

int main()
{
    test_crc();
    test_exp_golomb();
    test_8b10b();
    test_receiver();
    test_tree();
    test_decoder_cycles();
    test_fragments();
    test_extension();
    test_closing();
    test_clusters();
    test_records();
    test_meps();
    test_credits();
    test_traffic();
    test_front_end_queue();
    test_link_path();

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
